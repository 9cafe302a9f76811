read_db $::env(ODB)

# ABSTRACT
write_abstract_lef $::env(LEF)
