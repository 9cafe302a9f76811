set scripts [file dirname [file normalize [info script]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set checks $::env(CHECKS)
set spef $::env(SPEF)
set sdc [file join $scripts .. constraints $mode.sdc]
set out_dir $::env(REPORT_DIR)

proc fail { text } {
  puts "FAIL  $text"
  exit 1
}

foreach file [list $spef $sdc] {
  if { ![file exists $file] } {
    fail "$mode $corner: $file is missing"
  }
}

# DESIGN
# The final layout at one corner with the sign-off extraction, the mode's
# constraints as committed (5% OCV derates included) and propagated clocks.
source $scripts/corner_libraries.tcl
read_corner_libraries $corner
source $scripts/read_layout.tcl
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

file mkdir $out_dir
report_parasitic_annotation > $out_dir/parasitics.rpt

# CHECKS
# Each check gets the worst paths of every path group in full, every
# violation, and the slack of every timed endpoint.
set summary [open $out_dir/summary.tsv w]
puts $summary "mode\tcorner\tcheck\tworst_ns\ttns_ns\tendpoints\tfailing\tstartpoint\tendpoint"
foreach check $checks {
  set delay [expr { $check eq "setup" ? "max" : "min" }]

  report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out_dir/$check.rpt
  report_check_types -[expr { $check eq "setup" ? "max_delay" : "min_delay" }] -violators -digits 4 \
    > $out_dir/${check}_violators.rpt
  report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -digits 3 \
    -sort_by_slack > $out_dir/${check}_worst.rpt

  # ENDPOINTS
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if { ![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0] } {
      set start [get_full_name [get_property $path_end startpoint]]
      dict set slacks $pin [list $slack $start]
    }
  }
  if { [dict size $slacks] == 0 } {
    fail "$mode $corner $check: no timed endpoint"
  }

  set table [open $out_dir/${check}_endpoints.tsv w]
  puts $table "slack_ns\tendpoint\tstartpoint"
  set worst ""
  set tns 0.0
  set failing 0
  foreach {pin figures} [lsort -stride 2 -index {1 0} -real [dict get $slacks]] {
    lassign $figures slack start
    puts $table "$slack\t$pin\t$start"
    if { $worst eq "" } {
      set worst [list $slack $start $pin]
    }
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
      incr failing
    }
  }
  close $table

  lassign $worst worst_slack worst_start worst_end
  puts $summary [join [list $mode $corner $check $worst_slack [format %.6f $tns] [dict size $slacks] $failing \
                         $worst_start $worst_end] \t]
  puts [format "      %s %s %s: worst %.4f ns, TNS %.4f ns, %d endpoints, %d failing, %s to %s" \
          $mode $corner $check $worst_slack $tns [dict size $slacks] $failing $worst_start $worst_end]
}
close $summary

# PORTS
# The worst slack of the paths from each input and to each output, for the
# board's budgets.
set ports [open $out_dir/ports.tsv w]
puts $ports "port\tcheck\tslack_ns\tclock"
set names {}
foreach object [get_ports *] {
  dict set names [get_full_name $object] $object
}
foreach port [lsort -dictionary [dict keys $names]] {
  set object [dict get $names $port]
  set input [expr { [get_property $object direction] eq "input" }]
  foreach check $checks {
    set delay [expr { $check eq "setup" ? "max" : "min" }]
    set worst ""
    foreach path_end [find_timing_paths [expr { $input ? "-from" : "-to" }] $object -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if { $worst eq "" || $slack < [lindex $worst 0] } {
        set clock [expr { $input ? [get_full_name [$path_end target_clk]] \
                            : [get_full_name [get_property $path_end startpoint_clock]] }]
        set worst [list $slack $clock]
      }
    }
    if { $worst ne "" } {
      puts $ports "$port\t$check\t[join $worst \t]"
    }
  }
}
close $ports
puts "PASS  $mode $corner: reports written to $out_dir"
