source [file join [file dirname [info script]] .. scripts read_layout.tcl]

# ABSTRACT
write_abstract_lef $::env(LEF)

# NETLIST
# The bond pads, pad fillers and corners have no logic.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(NETLIST)
