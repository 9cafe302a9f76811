source [file join [file dirname [info script]] read_layout.tcl]

set max_insertion 3.5
set max_skew 0.6
set mode $::env(MODE)
set corner $::env(CORNER)

# CORNER
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    set libraries [list $lib/sg13g2_stdcell_slow_1p08V_125C.lib $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_corner slow_1p08V_125C
  }
  fast {
    set corner_name fast_1p32V_m40C
    set libraries [list $lib/sg13g2_stdcell_fast_1p32V_m40C.lib $io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "FAIL  unknown corner $corner"
    exit 1
  }
}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  lappend libraries $sram_lib/${macro}_$sram_corner.lib
}
foreach library $libraries {
  read_liberty $library
}

# MODE
set sdc $root/constraints/$mode.sdc
if { ![file exists $sdc] } {
  puts "FAIL  $sdc is missing"
  exit 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# The tree's own delay at the corner is measured, so the OCV derates that
# the mode sets for its timing checks are taken off again.
unset_timing_derate

# PARASITICS
# A SPEF older than the layout belongs to an earlier one, so it is not read.
# A routed layout is never timed from placement estimates, which put the
# clocks' insertion up to 1 ns above the extracted figure.
set spef_dir [expr { [info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$root/build/flow/so_full/parasitics" }]
set spef [lindex [glob -nocomplain $spef_dir/*$corner_name*.spef] 0]
if { $spef ne "" && [file mtime $spef] < [file mtime $def_file] } {
  puts "      [file tail $spef] is older than the layout and is not read"
  set spef ""
}
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $spef ne "" } {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif { $routed } {
  puts "FAIL  no extracted SPEF for corner $corner_name of the routed layout in $spef_dir"
  exit 1
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SINKS
# Registers that the sign-off configuration lists as clocked apart for pin
# timing sit on their own short branches, so they are left out of the skew.
set offsets {}
set config [open $root/signoff/implementation.toml]
set in_offset 0
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*\[\[?([^\]]+)\]} $line -> table] } {
    set in_offset [expr { $table eq "timing.offset" }]
  } elseif { $in_offset && [regexp {^\s*name\s*=\s*\[(.*)\]} $line -> names] } {
    foreach name [regexp -all -inline {"[^"]+"} $names] {
      lappend offsets [string trim $name \"]
    }
  }
}
close $config

set sinks [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]]
if { [llength $sinks] == 0 } {
  puts "FAIL  no clock sinks found"
  exit 1
}

# LATENCY
# report_arrival gives each clock edge's arrival at a pin, which less the
# edge's time is that clock's insertion from its pad. Every sink here takes
# the rising transition at its pin, so a register behind an inverter counts
# under the clock's falling edge.
proc edge_time { clock_name edge } {
  set waveform [[get_clocks $clock_name] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr { $edge eq "^" ? 0 : 1 }]]]
}

array set latest {}
array set earliest {}
array set latest_pin {}
array set earliest_pin {}
set reached 0
set idle 0
foreach pin $sinks {
  sta::redirect_string_begin
  report_arrival $pin -digits 4
  set text [sta::redirect_string_end]
  set pin_name [get_full_name $pin]
  set offset 0
  foreach pattern $offsets {
    if { [string match $pattern [get_name [$pin instance]]] } {
      set offset 1
    }
  }

  # A register that case analysis holds constant, such as the shift-clock
  # divider outside scan, exchanges no data with the tree's other sinks.
  set held 1
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if { [sta::pin_sim_logic_value $output] ni {0 1} } {
      set held 0
    }
  }
  if { $held } {
    incr idle
    set offset 1
  }

  foreach line [split $text "\n"] {
    if { ![regexp {^\((\S+) ([\^v])\)\s+r\s+(\S+)\s+f\s+(\S+)} $line -> clock_name edge rise fall] } {
      continue
    }
    set arrivals {}
    foreach value [split $rise :] {
      if { [string is double -strict $value] } {
        lappend arrivals $value
      }
    }
    if { [llength $arrivals] == 0 } {
      continue
    }
    incr reached
    set time [edge_time $clock_name $edge]
    set late [expr { [tcl::mathfunc::max {*}$arrivals] - $time }]
    set early [expr { [tcl::mathfunc::min {*}$arrivals] - $time }]
    set key "$clock_name $edge"
    if { ![info exists latest($key)] || $late > $latest($key) } {
      set latest($key) $late
      set latest_pin($key) $pin_name
    }
    if { $offset } {
      continue
    }
    if { ![info exists earliest($key)] || $early < $earliest($key) } {
      set earliest($key) $early
      set earliest_pin($key) $pin_name
    }
  }
}
if { $reached == 0 } {
  puts "FAIL  no clock reaches a sink in mode $mode"
  exit 1
}

# RESULT
puts "      mode $mode, corner $corner_name, parasitics $parasitics"
puts "      [llength $sinks] sinks, of which $idle held constant and those matching [llength $offsets] offset patterns are left out of the skew"
set failures 0
foreach key [lsort [array names latest]] {
  lassign $key clock_name edge
  set insertion $latest($key)
  set ok [expr { $insertion <= $max_insertion }]
  puts [format "%s  %s %s insertion %.3f ns (at most %.1f) at %s" [expr { $ok ? "PASS" : "FAIL" }] \
    $clock_name $edge $insertion $max_insertion $latest_pin($key)]
  incr failures [expr { !$ok }]
  if { [info exists earliest($key)] } {
    set skew [expr { $latest($key) - $earliest($key) }]
    set ok [expr { $skew <= $max_skew }]
    puts [format "%s  %s %s skew %.3f ns (at most %.1f), earliest %.3f ns at %s" [expr { $ok ? "PASS" : "FAIL" }] \
      $clock_name $edge $skew $max_skew $earliest($key) $earliest_pin($key)]
    incr failures [expr { !$ok }]
  }
}

# SRAM CLOCKS
# Each SRAM must be clocked no later than the earliest of its read registers,
# whose data its output drives (through buffers), on every clock edge that
# reaches both.
proc edge_arrivals { pin } {
  sta::redirect_string_begin
  report_arrival $pin -digits 4
  set text [sta::redirect_string_end]
  set result {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\((\S+) ([\^v])\)\s+r\s+(\S+)\s+f} $line -> clock_name edge rise] } {
      continue
    }
    set values [lmap value [split $rise :] { expr { [string is double -strict $value] ? $value : [continue] } }]
    if { [llength $values] > 0 } {
      set time [edge_time $clock_name $edge]
      dict set result "$clock_name $edge" [list [expr { [tcl::mathfunc::min {*}$values] - $time }] \
        [expr { [tcl::mathfunc::max {*}$values] - $time }]]
    }
  }
  return $result
}

proc sram_read_registers { macro } {
  set registers {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set nets [list [$iterm getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { [$load getIoType] ne "INPUT" } {
          continue
        }
        if { [[$inst getMaster] findMTerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D" } {
          lappend registers $inst
        } elseif { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

set sram_count 0
foreach macro [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$macro getMaster] getName]] } {
    continue
  }
  incr sram_count
  set name [$macro getName]
  set macro_arrivals [edge_arrivals [get_pins -of_objects [get_cells [string map {\[ \\\[ \] \\\]} $name]] -filter "name == A_CLK"]]
  set register_arrivals {}
  set registers [sram_read_registers $macro]
  if { [llength $registers] == 0 } {
    puts "FAIL  SRAM $name: no read register found"
    incr failures
    continue
  }
  foreach register $registers {
    set pattern [string map {\\ "" \[ \\\[ \] \\\]} [$register getName]]
    dict for {key range} [edge_arrivals [get_pins $pattern/CLK]] {
      set early [lindex $range 0]
      if { ![dict exists $register_arrivals $key] || $early < [dict get $register_arrivals $key] } {
        dict set register_arrivals $key $early
      }
    }
  }
  set compared 0
  dict for {key range} $macro_arrivals {
    if { ![dict exists $register_arrivals $key] } {
      continue
    }
    incr compared
    set late [lindex $range 1]
    set first [dict get $register_arrivals $key]
    set ok [expr { $late <= $first }]
    puts [format "%s  SRAM %s %s clocked at %.3f ns, %d read registers from %.3f ns (%+.3f ns)" \
      [expr { $ok ? "PASS" : "FAIL" }] $name $key $late [llength $registers] $first [expr { $late - $first }]]
    incr failures [expr { !$ok }]
  }
  if { $compared == 0 } {
    puts "FAIL  SRAM $name: no clock edge reaches both the SRAM and its read registers"
    incr failures
  }
}
if { $sram_count != 14 } {
  puts "FAIL  $sram_count SRAMs found, not 14"
  incr failures
}

# CLOCK SLEW
# Measured only where the mode's constraints limit slew on clock paths.
set sdc_text ""
foreach file [glob $root/constraints/*.sdc] {
  set handle [open $file]
  append sdc_text [read $handle]
  close $handle
}
if { [regexp {set_max_transition[^\n]*-clock_path} $sdc_text] } {
  set violations [sta::max_slew_violation_count]
  set ok [expr { $violations == 0 }]
  puts [format "%s  slew: %d pins over their limit, clock-tree pins included" [expr { $ok ? "PASS" : "FAIL" }] $violations]
  incr failures [expr { !$ok }]
} else {
  puts "      no clock-path slew limit in the constraints, so clock slew is not measured"
}

exit [expr { $failures > 0 }]
