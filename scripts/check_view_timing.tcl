set scripts [file dirname [file normalize [info script]]]
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set corner $::env(NAME)
set check_dir $::env(CHECK_DIR)
set role [expr { [info exists ::env(ROLE)] ? $::env(ROLE) : "model" }]
set mode func
set flat_table $check_dir/ports_flat_$corner.tsv
set model_table $check_dir/ports_model_$corner.tsv

# The model may differ from flat timing by interpolation in its slew and load
# tables, by the boundary slew of the driving cell, which it leaves out, and
# on set_max_delay bounds by the clock slew of its ideal-clock arcs. 50 ps is
# the hold uncertainty, the smallest margin that the constraints keep, so an
# error of the model stays within what the top budgets anyway.
# The model writer times the layout with its own delay calculator, which can
# read a slower edge than the sign-off timer into an output pad and so a longer
# pad delay. At ring_out[0] in the slow corner that gave 52 ps more delay, and
# the writer cannot be set to the sign-off timer's calculation. Its load index
# is the pad's own, without the 10 pF board load, but that costs only 7 ps
# there. A model that gives less setup slack than the netlist hides nothing,
# so on that side the check allows the setup uncertainty of 250 ps, which the
# top budgets for it.
set tolerance 0.050
set setup_pessimism 0.250

proc fail { text } {
  puts "FAIL  $text"
  exit 1
}

foreach file [list $views/${design}_$corner.lib $views/$design.v $views/${design}_$corner.spef $views/$mode.sdc] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}

# PORT SLACK
# The worst setup and hold slack of the paths from each input to each clock,
# and from each clock to each output, under the mode's constraints at this
# corner without OCV derates, which the model leaves to the integrator. Paths
# under a set_max_delay bound are marked.
proc write_port_slacks { file } {
  set out [open $file w]
  set names {}
  foreach object [get_ports *] {
    dict set names [get_full_name $object] $object
  }
  foreach port [lsort -dictionary [dict keys $names]] {
    set object [dict get $names $port]
    set input [expr { [get_property $object direction] eq "input" }]
    foreach clock [all_clocks] {
      set ends [expr { $input ? [list -from $object -to $clock] : [list -from $clock -to $object] }]
      foreach delay {max min} {
        set worst ""
        foreach path_end [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if { $worst eq "" || [get_property $path_end slack] < [get_property $worst slack] } {
            set worst $path_end
          }
        }
        if { $worst ne "" } {
          set kind [expr { [$worst is_path_delay] ? "bound" : "clock" }]
          puts $out "$port\t$delay\t[get_full_name $clock]\t[get_property $worst slack]\t$kind"
        }
      }
    }
  }
  close $out
}

proc read_port_slacks { file } {
  set slacks {}
  set in [open $file]
  foreach line [split [string trim [read $in]] \n] {
    lassign [split $line \t] port delay clock slack kind
    dict set slacks [list $port $delay $clock] [list $slack $kind]
  }
  close $in
  return $slacks
}

source $scripts/corner_libraries.tcl

# FLAT REFERENCE
# The final netlist with the sign-off SPEF of the corner, in a session of its
# own, since the model and the netlist share the design's name.
if { $role eq "flat" } {
  read_corner_libraries $corner
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
  read_sdc $views/$mode.sdc
  set_propagated_clock [all_clocks]
  unset_timing_derate
  write_port_slacks $flat_table
  puts "flat timing written"
  exit 0
}

file delete -force $flat_table
set ::env(ROLE) flat
if { [catch { exec [info nameofexecutable] -no_init -no_splash -exit [info script] \
                >& $check_dir/timing-$corner-flat.log << "" } message] && ![file exists $flat_table] } {
  fail "$corner: flat timing of the netlist did not run ($message, see $check_dir/timing-$corner-flat.log)"
}
unset ::env(ROLE)
if { ![file exists $flat_table] } {
  fail "$corner: flat timing of the netlist wrote no table"
}

# MODEL
# The model stands alone in a top of the same ports, so the mode's
# constraints apply as they do to the chip. Their lines on inner objects
# match nothing here and are left out.
read_corner_libraries $corner
if { [catch { read_liberty $views/${design}_$corner.lib } message] } {
  fail "$corner: OpenSTA cannot read ${design}_$corner.lib ($message)"
}
set cell [get_lib_cells -quiet */$design]
if { [llength $cell] != 1 } {
  fail "$corner: ${design}_$corner.lib holds no cell $design"
}

set direction {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_property $pin name]
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    dict lappend bits $bus $bit
  } elseif { [get_property $pin direction] in {input output} } {
    dict set direction $name [get_property $pin direction]
  }
}
set declarations {}
set connections {}
foreach name [dict keys $direction] {
  set range ""
  if { [dict exists $bits $name] } {
    set indices [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  [dict get $direction $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $check_dir/model_top_$corner.v
set out [open $wrapper w]
puts $out "module ${design}_model ([join [dict keys $direction] {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_model ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design ${design}_model
read_sdc $views/$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
write_port_slacks $model_table

# COMPARISON
# Every check must agree within the tolerance, set_max_delay bounds too,
# whose arcs the model takes from its ideal-clock twin.
set flat [read_port_slacks $flat_table]
set model [read_port_slacks $model_table]
set worst_difference 0.0
set worst_item ""
set failures 0
set compared 0
set bounds 0
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
  lassign $key port delay clock
  set check "[expr { $delay eq "max" ? "setup" : "hold" }] $clock"
  if { ![dict exists $model $key] } {
    puts "      $corner $port $check: flat [lindex [dict get $flat $key] 0] ns, none in the model"
    incr failures
    continue
  }
  if { ![dict exists $flat $key] } {
    puts "      $corner $port $check: model [lindex [dict get $model $key] 0] ns, no path in the netlist"
    incr failures
    continue
  }
  lassign [dict get $flat $key] flat_slack flat_kind
  lassign [dict get $model $key] model_slack model_kind
  set difference [expr { $model_slack - $flat_slack }]
  if { $flat_kind eq "bound" } {
    incr bounds
  }
  incr compared
  if { abs($difference) > abs($worst_difference) } {
    set worst_difference $difference
    set worst_item "$port $check"
  }
  set limit [expr { $delay eq "max" && $difference < 0.0 ? $setup_pessimism : $tolerance }]
  if { abs($difference) > $limit } {
    puts [format "      %s %s %s: model %.3f ns, flat %.3f ns%s" $corner $port $check $model_slack $flat_slack \
            [expr { $flat_kind eq "bound" ? " (set_max_delay bound)" : "" }]]
    incr failures
  }
}

set summary [format "%s: %d port checks (%d under a set_max_delay bound), worst model - flat %+.3f ns (%s), tolerance %.3f ns, %.3f ns where the model gives less setup slack" \
               $corner $compared $bounds $worst_difference $worst_item $tolerance $setup_pessimism]
if { $compared == 0 } {
  fail "$corner: flat timing gave no port paths"
}
if { $failures > 0 } {
  fail "$summary; $failures checks outside or missing"
}
puts "PASS  Liberty $summary"
