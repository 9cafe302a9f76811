source [file join [file dirname [info script]] read_layout.tcl]

# The specification's corner is the slow one, so the limit is 2% of 1.08 V
# and the cells draw their slow-corner power.
set supply 1.08
set limit_pct 2.0
set case $::env(CASE)
set output [file normalize [expr { [info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$root/build/checks/ir_drop" }]]
file mkdir $output

# SLOW CORNER
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}

# PARASITICS
# An extracted SPEF belongs to one routed layout. It is read only for a
# routed layout that is older than the SPEF, so that a placed layout, or one
# routed again since the extraction, takes placement estimates instead of
# another layout's nets.
set spef_dir [expr { [info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$root/build/flow/so_full/parasitics" }]
set spef [lindex [glob -nocomplain $spef_dir/*slow_1p08V_125C*.spef] 0]
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $spef ne "" && (!$routed || [file mtime $spef] < [file mtime $def_file]) } {
  puts "      [file tail $spef] does not belong to this layout and is not read"
  set spef ""
}

# ACTIVITY
switch $case {
  workload {
    # The bench's workload run on the netlist gives the activity, from a
    # file named by ACTIVITY or else from the power run of its traffic
    # interval (make power-traffic). Static drop is linear in the load
    # current, so the drop at 1.25 times the traffic power is 1.25 times the
    # drop at its power.
    read_sdc $root/constraints/func.sdc
    set scale 1.25
    set activity [expr { [info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : "" }]
    if { $activity eq "" } {
      set activity [lindex [glob -nocomplain $root/build/flow/so_traffic/activity/activity.tcl] 0]
    }
    set scope [expr { [info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : "" }]
    if { $activity eq "vectorless" } {
      set activity_note "vectorless estimate (inputs at 0.1 a cycle, propagated), not the workload"
    } elseif { $activity eq "" || ![file exists $activity] } {
      puts "FAIL  no workload activity: name a VCD or SAIF of the workload run in ACTIVITY"
      exit 1
    } elseif { [string match *.tcl $activity] } {
      # The sign-off command's power run leaves the activity of every pin as
      # a Tcl file that sets it in the namespace so.
      # Its run's report gives the interval that the activity was counted
      # over.
      namespace eval ::so {}
      source $activity
      set report_file [file join [file dirname [file dirname $activity]] report.json]
      if { [catch { set report_text [read [open $report_file]] }] } {
        puts "FAIL  no report of the power run beside $activity"
        exit 1
      }
      if { [regexp {activity is counted from ([0-9.]+) to ([0-9.]+) ns} $report_text -> from_ns to_ns] } {
        set activity_note [format "workload activity from %.1f to %.1f us" [expr { $from_ns / 1e3 }] [expr { $to_ns / 1e3 }]]
      } else {
        set activity_note "workload activity of the whole run"
      }
    } elseif { [string match *.saif $activity] } {
      read_saif -scope $scope $activity
      set activity_note "workload SAIF [file tail $activity]"
    } else {
      read_vcd -scope $scope $activity
      set activity_note "workload VCD [file tail $activity]"
    }
  }
  shift {
    # Every flop toggles in half of its shift clock's cycles. The shift
    # clocks' trees take their own rate from the mode's clock definitions,
    # and the logic behind the flops is propagated from them.
    read_sdc $root/constraints/shift.sdc
    set scale 1.0
    set flop_outputs [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == output"]
    set_power_activity -pins $flop_outputs -density [expr { 0.5 / 40.0 }]
    set activity_note "[llength $flop_outputs] flop outputs at 0.5 a shift cycle (40 ns)"
  }
  default {
    puts "FAIL  unknown case $case"
    exit 1
  }
}
set_propagated_clock [all_clocks]
if { $spef ne "" } {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
if { ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power]
     || ![string is double -strict $total_power] || $total_power <= 0.0 } {
  puts "FAIL  no total power in the power report"
  exit 1
}
puts [format "      case %s, %s, total power %.1f mW, parasitics %s" $case $activity_note \
  [expr { $total_power * 1e3 }] [expr { $spef ne "" ? [file tail $spef] : "estimated from placement" }]]

# PAD SOURCES
# Each supply pad feeds the grid at its bond-side pin on TopMetal2, the pin
# under its bond pad. The solver takes the pad cell's pins as one node, so
# its inside, which is the kit's, counts as ideal. Everything from the cell's
# core-side pin on (the joins across the gap, the core ring and the pad
# ring's rails) is then in the model, whatever the gap between the pads and
# the core. A source is a square of the pin's width on the pin's centre.
proc pad_sources { pad_master pin_name voltage file_name } {
  global block dbu
  set core [$block getCoreArea]
  set core_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
  set core_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]
  set out [open $file_name w]
  set pads 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $pad_master } {
      continue
    }
    set farthest ""
    foreach geometry [[$inst findITerm $pin_name] getGeometries] {
      lassign $geometry layer rect
      if { [$layer getName] ne "TopMetal2" } {
        continue
      }
      set x [expr { ([$rect xMin] + [$rect xMax]) / 2.0 }]
      set y [expr { ([$rect yMin] + [$rect yMax]) / 2.0 }]
      set distance [expr { hypot($x - $core_x, $y - $core_y) }]
      set size [expr { min([$rect dx], [$rect dy]) }]
      if { $farthest eq "" || $distance > [lindex $farthest 0] } {
        set farthest [list $distance $x $y $size]
      }
    }
    if { $farthest eq "" } {
      continue
    }
    incr pads
    lassign $farthest distance x y size
    puts $out [format "%.3f, %.3f, %.3f, %.3f" [expr { $x / $dbu }] [expr { $y / $dbu }] \
      [expr { $size / $dbu }] $voltage]
  }
  close $out
  return $pads
}

# ANALYSIS
set failures 0
foreach { net_name pad_master pin_name voltage } {
  VDD sg13g2_IOPadVdd vdd 1.08
  VSS sg13g2_IOPadVss vss 0.0
} {
  set sources $output/${case}_$net_name.vsrc
  set pads [pad_sources $pad_master $pin_name $voltage $sources]
  if { $pads != 6 } {
    puts "FAIL  $net_name has $pads supply pads, not 6"
    incr failures
    continue
  }
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set voltages $output/${case}_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # The worst cell pin, from the solver's own voltage file.
  set in [open $voltages]
  gets $in
  set worst 0.0
  set worst_at ""
  while { [gets $in line] >= 0 } {
    lassign [split $line ,] instance terminal layer x y node_voltage
    if { ![string is double -strict $node_voltage] } {
      puts "FAIL  $net_name: unreadable line in the solver's voltage file: $line"
      exit 1
    }
    set drop [expr { $net_name eq "VDD" ? $voltage - $node_voltage : $node_voltage }]
    if { $drop > $worst } {
      set worst $drop
      set worst_at "$instance ($x $y)"
    }
  }
  close $in
  if { $worst_at eq "" } {
    puts "FAIL  $net_name: the solver wrote no pin voltages"
    incr failures
    continue
  }
  set drop_pct [expr { 100.0 * $scale * $worst / $supply }]
  set ok [expr { $drop_pct < $limit_pct }]
  puts [format "%s  %s %s drop %.2f mV (%.3f %% of %.2f V, under %.1f %%; %.2f times %.2f mV) at %s" \
    [expr { $ok ? "PASS" : "FAIL" }] $case $net_name [expr { 1e3 * $scale * $worst }] $drop_pct $supply \
    $limit_pct $scale [expr { 1e3 * $worst }] $worst_at]
  incr failures [expr { !$ok }]

  # MAP
  if { [gui::enabled] } {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer Metal1
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    set die [$block getDieArea]
    save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] -width 600 \
      $output/${case}_$net_name.png
  }
}

# A session with the GUI loses the exit status, so the result also goes to a file.
set status [open $output/$case.status w]
puts $status [expr { $failures > 0 ? "FAIL" : "PASS" }]
close $status
exit [expr { $failures > 0 }]
