set scripts [file dirname [file normalize [info script]]]
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set mode $::env(NAME)
set check_dir $::env(CHECK_DIR)

proc fail { text } {
  puts "FAIL  $text"
  exit 1
}

foreach file [list $views/$design.v $views/$mode.sdc] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}

source $scripts/corner_libraries.tcl
read_corner_libraries slow_1p08V_125C
read_verilog $views/$design.v
link_design $design

# CONSTRAINTS
# OpenSTA warns for each name of the SDC that matches nothing and goes on, so
# its report is caught and the warnings counted. A command that fails stops
# the read.
sta::redirect_string_begin
set failed [catch { read_sdc $views/$mode.sdc } message]
set report [sta::redirect_string_end]
puts -nonewline $report
if { $failed } {
  fail "$mode.sdc does not load on the netlist: $message"
}
set unmatched [regexp -all -inline -line {^Warning [0-9]+: .* not found\.?$} $report]

foreach text [lrange $unmatched 0 19] {
  puts "      $text"
}
if { [llength $unmatched] > 0 } {
  fail "$mode.sdc: [llength $unmatched] names match nothing in the netlist"
}
set clocks [llength [all_clocks]]
if { $clocks == 0 } {
  fail "$mode.sdc defines no clock on the netlist"
}
puts "PASS  SDC $mode.sdc loads on the netlist with $clocks clocks and no unmatched name"
