set scripts [file join [file dirname [info script]] .. scripts]
set corner $::env(CORNER)

source $scripts/corner_libraries.tcl
read_corner_libraries $corner
source $scripts/read_layout.tcl

# CONSTRAINTS
# The mode's constraints come without set_driving_cell, which the model would
# otherwise count into every arc from an input. The OCV derates are taken off
# again, since the integrator applies its own.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
read_spef $::env(SPEF)

# MODEL
write_timing_model -library_name $::env(DESIGN)_$corner $::env(LIBERTY)
