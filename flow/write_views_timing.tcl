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

# BOUNDS
# A set_max_delay -ignore_clock_latency bound counts no clock insertion, but
# the model's setup arc has the capture clock's insertion taken off, so it
# would read the insertion as slack. The inputs and capture clocks whose worst
# path is such a bound are listed, and their setup arcs are taken from a
# second model with ideal clocks.
set bounds [open $::env(BOUNDS) w]
foreach port [all_inputs] {
  foreach clock [all_clocks] {
    set worst ""
    foreach path_end [find_timing_paths -from $port -to $clock -path_delay max \
                        -group_path_count 1 -endpoint_path_count 1] {
      if { $worst eq "" || [get_property $path_end slack] < [get_property $worst slack] } {
        set worst $path_end
      }
    }
    if { $worst ne "" && [$worst is_path_delay] } {
      puts $bounds "[get_full_name $port]\t[get_full_name $clock]"
    }
  }
}
close $bounds

unset_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner $::env(LIBERTY_IDEAL)
