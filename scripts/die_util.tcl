source [file join [file dirname [info script]] read_layout.tcl]

# The specification's 52% is a floor for die cost, not a band. A layout
# below it pays for core rows that no cell uses.
set target 52.0

# Ceiling for routing. The only layout above the target that was routed
# (r04/r05, 60.5% on a 2,240 um core) failed global routing with a peak of
# 163%, so the outline may not shrink that far again.
set routing_limit 60.0

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [expr { [$die dx] / double($dbu) }]
set die_y [expr { [$die dy] / double($dbu) }]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
if { $core_area <= 0 } {
  puts "FAIL  core area is empty"
  exit 1
}

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [um2 $master] }]
  } elseif { [is_counted_cell $master] } {
    set cell_area [expr { $cell_area + [um2 $master] }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

# Both bounds are judged at 0.1 point, so 51.96% counts as 52.0%.
set rounded [expr { round($utilization * 10.0) / 10.0 }]

# RESULT
set failures 0
set square [expr { [$die dx] == [$die dy] }]
puts [format "%s  die %.2f x %.2f um" [expr { $square ? "PASS" : "FAIL" }] $die_x $die_y]
incr failures [expr { !$square }]

puts [format "    core utilization %.2f %% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

set enough [expr { $rounded >= $target }]
puts [format "%s  core utilization %.1f %% (at least %.1f %% for die cost)" \
  [expr { $enough ? "PASS" : "FAIL" }] $rounded $target]
incr failures [expr { !$enough }]

set routable [expr { $rounded <= $routing_limit }]
puts [format "%s  core utilization %.1f %% (at most %.1f %% for routing)" \
  [expr { $routable ? "PASS" : "FAIL" }] $rounded $routing_limit]
incr failures [expr { !$routable }]

exit [expr { $failures > 0 }]
