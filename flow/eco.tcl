source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# NET NAMES
# A net that shares its name with a cell cannot be written as a Verilog
# netlist, so such a net takes a suffix.
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
  }
}

# PARASITICS
# The sign-off command's SPEF of this routed layout, one file for each corner,
# from the folder that ECO_PARASITICS names. Nets that repair adds are
# estimated from the global route.
if { ![info exists ::env(ECO_PARASITICS)] || $::env(ECO_PARASITICS) eq "" } {
  utl::error FLW 192 "ECO_PARASITICS names no folder of sign-off SPEF files."
}
read_spef -name slow_spef $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -name fast_spef $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

# MODES
# The scan modes check hold on the scan inputs and tx_ready, which the
# functional constraints leave without one: there the inputs change at the
# shift clock's edge at the pin, ahead of the tree. All three modes are timed
# at once, each with a slow and a fast scene that carry their corner's SPEF,
# so that repair never trades one mode's hold for another's setup. The
# functional mode is read last and is the one that the stage writes out.
set constraints_dir [file dirname $::env(CONSTRAINTS_FILE)]
foreach mode {shift capture func} {
  set_mode $mode
  read_sdc [expr { $mode eq "func" ? $::env(CONSTRAINTS_FILE) : "$constraints_dir/$mode.sdc" }]
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow_spef
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast_spef
  set_propagated_clock [all_clocks]
}
report_worst_slack -max
report_worst_slack -min

# SNAPSHOT
# Each cell's master and place, and each net's pin count, so that the nets
# that the repair touches can be found afterwards.
proc cell_state { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [llength [$net getITerms]]
    }
  }
  return $pins
}

remove_fillers
set cells_before [cell_state $block]
set pins_before [net_pins $block]

# PORT REGISTER CLOCKS
# The sign-off command holds the registers at the link ports within 0.5 ns of
# their clock's mean arrival. In r26 the tree builder left a drive-1 inverter
# on the branch of five transmit registers, which then came 0.53 ns after the
# mean. Every clock inverter or buffer of drive 1 or 2 on the path of a port
# register that is over 0.25 ns late is resized to drive 4.
set port_pattern {^u_core\.u_link_(rx\.in|tx\.tx)_(data|valid|last)}
set port_clocks {}
foreach inst [$block getInsts] {
  if { [regexp $port_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
    set pin [get_pins "[$inst getName]/CLK"]
    lappend port_clocks [list $inst [get_property $pin arrival_max_rise]]
  }
}
if { [llength $port_clocks] == 0 } {
  utl::error FLW 197 "No link port register found."
}
set mean 0.0
foreach entry $port_clocks {
  set mean [expr { $mean + [lindex $entry 1] / [llength $port_clocks] }]
}
set resized {}
foreach entry $port_clocks {
  lassign $entry inst arrival
  if { $arrival - $mean <= 0.25 } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^sg13g2_(inv|buf)_(\d+)$} [[$driver getMaster] getName] -> kind drive] } {
      break
    }
    if { $drive < 4 && [lsearch -exact $resized [$driver getName]] < 0 } {
      replace_cell [$driver getName] sg13g2_${kind}_4
      lappend resized [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
utl::info FLW 198 [format "Link port registers: mean clock arrival %.3f ns; %d clock cells resized to drive 4." \
  $mean [llength $resized]]

# SRAM CLOCK LEADS
# The tree step puts each SRAM's clock ahead of its read registers' from
# placement estimates at the slow corner alone. Routed and extracted, r36's
# u_ctx_hash2 led its read registers by 14 ps at the slow corner and came
# 59 ps after them at the fast one. Its read registers hang on a clock gate
# and four inverters, which took 0.38 ns from the gate's clock net at the
# slow corner and 0.09 ns at the fast, while its own buffer took 0.17 and
# 0.07 ns and its delay buffer 0.165 and 0.063 ns. Each SRAM's lead is
# measured here in both functional scenes with the sign-off extraction.
# Where it is under the margin in either, the delay buffers beside the
# SRAM's clock pins go first, the nearest first. Then the gate whose branch
# clocks the earliest read register gets a buffer on its output, a gate at a
# time, which delays those read registers alike at both corners. A step is
# taken back if it would bring the SRAM's clock within the skew limit (less
# 50 ps) of the latest core_clk register at the slow corner, or make a read
# register the latest. The read registers had 1.05 ns of setup slack onward
# at the slow corner in r36. Arrivals carry the mode's late derate of 1.05,
# and a net whose pins change keeps its extracted wire, so a figure here can
# read a few ps off the routed result.
source [file join [file dirname [info script]] clock_procs.tcl]
set lead_margin 0.030
set skew_limit 0.6
set late_derate 1.05
set latest_sink 0.0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin ne "NULL" && [[$inst getMaster] isSequential] && [$clock_pin getNet] ne "NULL" } {
    foreach arrival [core_clock_arrivals [iterm_name $clock_pin] func_slow] {
      set latest_sink [expr { max($latest_sink, $arrival) }]
    }
  }
}
set earliest_allowed [expr { $latest_sink - ($skew_limit - 0.050) * $late_derate }]
utl::info FLW 210 [format "Latest register clock %.3f ns; SRAM clocks no earlier than %.3f ns at the slow corner." \
  $latest_sink $earliest_allowed]

# The SRAM's clock arrival, its read registers' earliest and latest, and the
# earliest read register, in one scene.
proc sram_timing { macro registers scene } {
  set macro_arrival [clock_arrival [iterm_name [$macro findITerm A_CLK]] $scene]
  set earliest ""
  set latest ""
  foreach register $registers {
    set arrival [clock_arrival "[$register getName]/CLK" $scene]
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
      set first $register
    }
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  return [list $macro_arrival [expr { $earliest - $macro_arrival }] $latest $first]
}

# The clock gate above a register.
proc gate_above { register } {
  set net [[$register findITerm CLK] getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] } {
      return $driver
    }
    if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Puts a buffer on a cell's output, ahead of all its loads.
proc buffer_output { block inst pin_name master name } {
  set net [[$inst findITerm $pin_name] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach load [$net getITerms] {
    if { [$load getIoType] eq "INPUT" } {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes a buffer out and joins its loads to its input's net.
proc unbuffer { buffer } {
  set upper [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach load [$output getITerms] {
    if { [$load getIoType] eq "INPUT" } {
      $load disconnect
      $load connect $upper
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set macros {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend macros $inst
  }
}
set sram_steps 0
foreach macro $macros {
  set registers [sram_read_registers $macro]
  lassign [sram_timing $macro $registers func_slow] slow_arrival slow_lead slow_latest slow_first
  lassign [sram_timing $macro $registers func_fast] fast_arrival fast_lead fast_latest fast_first
  set message [format "%s leads its read registers by %.3f ns (slow) and %.3f ns (fast)" \
    [$macro getName] $slow_lead $fast_lead]
  set clock_pin [$macro findITerm A_CLK]
  set steps {}
  set delays 0
  while { min($slow_lead, $fast_lead) < $lead_margin && $delays < 3 } {
    set driver [net_driver [$clock_pin getNet]]
    if { $driver ne "" && [string match *_clock_delay* [$driver getName]] } {
      set master [[$driver getMaster] getName]
      set name [$driver getName]
      set location [$driver getLocation]
      set upper_driver [net_driver [[$driver findITerm A] getNet]]
      unbuffer $driver
      set undo [list restore $upper_driver $master $name $location]
      set step "without $name"
    } else {
      set first [expr { $fast_lead < $slow_lead ? $fast_first : $slow_first }]
      set gate [gate_above $first]
      if { $gate eq "" } {
        break
      }
      incr delays
      set index 1
      while { [$block findInst "[$gate getName]_read_delay$index"] ne "NULL" } {
        incr index
      }
      set name "[$gate getName]_read_delay$index"
      set buffer [buffer_output $block $gate GCLK sg13g2_buf_2 $name]
      set undo [list unbuffer $buffer]
      set step "[$gate getName] delayed"
    }
    lassign [sram_timing $macro $registers func_slow] new_slow_arrival new_slow_lead new_slow_latest new_slow_first
    lassign [sram_timing $macro $registers func_fast] new_fast_arrival new_fast_lead new_fast_latest new_fast_first
    if { $new_slow_arrival < $earliest_allowed || $new_slow_latest > $latest_sink } {
      if { [lindex $undo 0] eq "unbuffer" } {
        unbuffer [lindex $undo 1]
      } else {
        lassign $undo kind upper_driver master name location
        buffer_output $block $upper_driver X $master $name
        [$block findInst $name] setLocation {*}$location
      }
      lappend steps [format "not %s (slow: clock %.3f ns, read registers to %.3f ns)" \
        $step $new_slow_arrival $new_slow_latest]
      break
    }
    lassign [list $new_slow_arrival $new_slow_lead $new_slow_latest $new_slow_first] \
      slow_arrival slow_lead slow_latest slow_first
    lassign [list $new_fast_arrival $new_fast_lead $new_fast_latest $new_fast_first] \
      fast_arrival fast_lead fast_latest fast_first
    lappend steps $step
    incr sram_steps
  }

  # An SRAM clocked earlier than the skew limit allows gets a buffer beside
  # its clock pins, which delays it alone. Routed, r38's u_ctx_salt0 led its
  # read registers by 0.27 ns against the tree step's 0.22 ns at most and was
  # the earliest core_clk sink, 0.608 ns before the latest. A buffer that
  # would bring the lead under the margin at either corner is taken back.
  set clock_pins [lmap name {A_CLK A_BIST_CLK} { $macro findITerm $name }]
  set pin_box [$clock_pin getBBox]
  set added 0
  while { $slow_arrival < $earliest_allowed && $added < 2 } {
    set net [$clock_pin getNet]
    set index 1
    while { [$block findInst "[$macro getName]_clock_delay$index"] ne "NULL" } {
      incr index
    }
    set name "[$macro getName]_clock_delay$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    foreach pin $clock_pins {
      $pin disconnect
      $pin connect $output
    }
    lassign [sram_timing $macro $registers func_slow] new_slow_arrival new_slow_lead new_slow_latest new_slow_first
    lassign [sram_timing $macro $registers func_fast] new_fast_arrival new_fast_lead new_fast_latest new_fast_first
    if { min($new_slow_lead, $new_fast_lead) < $lead_margin } {
      foreach pin $clock_pins {
        $pin disconnect
        $pin connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      lappend steps [format "not %s (leads %.3f ns and %.3f ns)" $name $new_slow_lead $new_fast_lead]
      break
    }
    lassign [list $new_slow_arrival $new_slow_lead $new_fast_lead] slow_arrival slow_lead fast_lead
    lappend steps "$name added"
    incr added
    incr sram_steps
  }
  if { [llength $steps] > 0 } {
    append message [format "; %s: now %.3f ns and %.3f ns" [join $steps ", "] $slow_lead $fast_lead]
  }
  utl::info FLW 211 $message
  if { min($slow_lead, $fast_lead) < 0.0 } {
    utl::warn FLW 212 "[$macro getName] is still clocked after its read registers."
  }
}
utl::info FLW 213 "$sram_steps SRAM clock steps."

# REPAIR
# The cells that repair adds get estimated wires, which read up to 0.35 ns
# short of sign-off's extraction on the memory test's compare paths, so setup
# repair keeps 0.3 ns in hand. The test
# mode nets are held constant in every mode, so their loads are buffered only
# with the tool's own option for nets under case analysis. The global
# router's layer and region settings do not stay with the database, so they
# are set again first.
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental
repair_design {*}[expr { [info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : "" }]
repair_timing -setup -hold -setup_margin 0.3 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# A round can stop with a few hold misses left (RSZ-0064). On r30 it left a
# scan input at -0.055 ns after 32 passes, which sign-off read at -0.063 ns.
# Up to two more hold rounds start again from the misses that remain.
for { set round 0 } { $round < 2 && [worst_slack -min] < 0.0 } { incr round } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
report_worst_slack -max
report_worst_slack -min
detailed_placement

# TOUCHED NETS
# A net is rerouted if a cell on it is new, moved or resized, or if it gained
# or lost pins. Its old wires are removed, and the incremental global route
# gives it new guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || ([dict exists $pins_before $name]
       && [dict get $pins_before $name] == [llength [$net getITerms]]) } {
    continue
  }
  dict set touched $name $net
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 191 "ECO reroutes [dict size $touched] nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
