set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Follows a net back through buffers and inverters to the net that feeds them,
# and returns that net with the number of inversions on the way.
proc net_source { net } {
  set parity 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" || ![is_buffer [$driver getInst]] } {
      break
    }
    set inst [$driver getInst]
    if { [is_inverter $inst] } {
      set parity [expr { 1 - $parity }]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $parity]
}

proc find_net { block pattern } {
  set found {}
  foreach net [$block getNets] {
    if { [regexp $pattern [$net getName]] } {
      lappend found $net
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 161 "Expected one net like $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# The core-side net of a port's pad: p2c of an input pad, c2p of an output pad.
proc pad_net { block port pin } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 162 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isPad] } {
      return [[$inst findITerm $pin] getNet]
    }
  }
  utl::error FLW 163 "Port $port has no pad."
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# CLOCK MUXES
# Each root mux takes its functional clock on A0 and a shift clock on A1. The
# four core muxes share A0 with the only mux of shift_clk0. Test mode selects
# shift_clk3 at the link and ring muxes, so their flops join group 3.
array set mux_group {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
    continue
  }
  set shift [[$inst findITerm A1] getNet]
  if { $shift ne "NULL" && [regexp {shift_clk\\?\[([0-3])\\?\]$} [$shift getName] -> group] } {
    set mux_group($inst) $group
    lappend muxes_of_group($group) $inst
  }
}
if { ![info exists muxes_of_group(0)] || [llength $muxes_of_group(0)] != 1 } {
  utl::error FLW 164 "Expected one clock mux of shift_clk0."
}
set core_clock [[[lindex $muxes_of_group(0) 0] findITerm A0] getNet]
foreach inst [array names mux_group] {
  if { [[$inst findITerm A0] getNet] eq $core_clock } {
    set group $mux_group($inst)
    set core_mux($group) $inst
    set core_net($group) [[$inst findITerm X] getNet]
  }
}
foreach group {0 1 2 3} {
  if { ![info exists core_net($group)] } {
    utl::error FLW 165 "No core clock mux for group $group."
  }
}

foreach group {0 1 2 3} {
  set enable($group) [find_net $block [format {scan_en_grp\\?\[%d\\?\]$} $group]]
}

# SCAN FLOPS
# Walks a clock pin back through buffers, inverters and clock gates to its root
# mux. Returns the mux, the cell whose clock input sits on the mux output, the
# clock gates passed and the number of inversions.
proc clock_root { iterm mux_array } {
  upvar $mux_array mux_group
  set parity 0
  set gates {}
  set top [$iterm getInst]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [info exists mux_group($inst)] } {
      return [list $inst $top $gates $parity]
    }
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp_* $master] } {
      lappend gates $inst
      set iterm [$inst findITerm CLK]
    } elseif { [is_buffer $inst] } {
      if { [is_inverter $inst] } {
        set parity [expr { 1 - $parity }]
      }
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
    set top $inst
  }
  return ""
}

# The divider and scan enable registers of test_clocks stay plain flops, and
# every other flop must have been swapped after the floorplan.
set excluded {*u_test_clocks*}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match $excluded [$inst getName]] } {
    continue
  }
  if { [string match sg13g2_sdf* $master] } {
    lappend flops $inst
  } elseif { [regexp {^sg13g2_(df|dll|dlh|dfr)} $master] } {
    utl::error FLW 166 "Register [$inst getName] ($master) has no scan twin."
  }
}

foreach flop $flops {
  set root [clock_root [$flop findITerm CLK] mux_group]
  if { $root eq "" } {
    utl::error FLW 167 "Flop [$flop getName] hangs from no clock mux."
  }
  lassign $root mux top gates parity
  if { $parity } {
    utl::error FLW 168 "Flop [$flop getName] is clocked on the falling edge."
  }
  set flop_mux($flop) $mux
  set flop_group($flop) $mux_group($mux)
  set flop_domain($flop) [[$mux findITerm A0] getNet]
  lappend unit_flops($top) $flop
  set flop_unit($flop) $top
  foreach gate $gates {
    set unit_gates($top,$gate) 1
  }
}
set total [llength $flops]

# SRAM READ REGISTERS
# A unit that holds an SRAM's read registers stays in the SRAM's group, since
# the clock tree step clocks each SRAM from its read registers' branch.
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set nets [list [$iterm getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set reader [$load getInst]
        if { [$load getIoType] ne "INPUT" } {
          continue
        }
        if { [info exists flop_unit($reader)] && [[$load getMTerm] getName] eq "D" } {
          set pinned($flop_unit($reader)) 1
        } elseif { [is_buffer $reader] && ![is_inverter $reader] } {
          lappend nets [[$reader findITerm X] getNet]
        }
      }
    }
  }
}
utl::info FLW 211 "[array size pinned] units hold SRAM read registers and keep their group."

# The order below follows placement, which the skip-IO placement does not make
# when every pin is already placed.
set unplaced 0
foreach flop $flops {
  if { [lsearch -exact {NONE UNPLACED} [$flop getPlacementStatus]] >= 0 } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::warn FLW 176 "$unplaced of $total scan flops are not placed, so their chain order follows no placement."
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes straight from a pad, from a register of another
# functional clock, or from one gate fed only by pads (a reset pair) is taken
# as the first stage of a synchronizer and must not end a chain.
proc source_kind { net flop_domain_array } {
  upvar $flop_domain_array flop_domain
  lassign [net_source $net] net parity
  set driver [driver_of $net]
  if { $driver eq "" } {
    return none
  }
  set inst [$driver getInst]
  if { [[$inst getMaster] isPad] } {
    return pad
  }
  if { [info exists flop_domain($inst)] } {
    return $flop_domain($inst)
  }
  return [list logic $inst]
}

array set first_stage {}
foreach flop $flops {
  set kind [source_kind [[$flop findITerm D] getNet] flop_domain]
  if { $kind eq "pad" } {
    set first_stage($flop) 1
  } elseif { [lindex $kind 0] eq "logic" } {
    set inputs 0
    set pads 0
    foreach iterm [[lindex $kind 1] getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
           && ![[$iterm getNet] isSpecial] } {
        incr inputs
        if { [source_kind [$iterm getNet] flop_domain] eq "pad" } {
          incr pads
        }
      }
    }
    if { $inputs > 0 && $pads == $inputs } {
      set first_stage($flop) 1
    }
  } elseif { $kind ne "none" && $kind ne $flop_domain($flop) } {
    set first_stage($flop) 1
  }
}

# GROUP BALANCE
# All four core clock groups carry core_clk in functional mode, so a flop or a
# clock gate with its flops can change group by moving its clock pin to another
# core group's mux, and its scan enables with it. Whole units move, the nearest
# to the receiving group's flops first, until every group is within 0.5% of a
# quarter of the flops.
foreach group {0 1 2 3} {
  set count($group) 0
  set sum_x($group) 0
  set sum_y($group) 0
}
foreach flop $flops {
  set group $flop_group($flop)
  lassign [center $flop] x y
  incr count($group)
  set sum_x($group) [expr { $sum_x($group) + $x }]
  set sum_y($group) [expr { $sum_y($group) + $y }]
}
foreach group {0 1 2 3} {
  set centroid($group) [list [expr { $sum_x($group) / max(1, $count($group)) }] \
                             [expr { $sum_y($group) / max(1, $count($group)) }]]
  set initial($group) $count($group)
}

set target [expr { $total / 4.0 }]
set tolerance [expr { max(1, int(0.005 * $target)) }]
set moved_flops 0
set moved_units 0

foreach receiver {0 1 2 3} {
  foreach donor {0 1 2 3} {
    set need [expr { int(min($target - $count($receiver), $count($donor) - $target)) }]
    if { $donor == $receiver || $need <= $tolerance } {
      continue
    }
    lassign $centroid($receiver) cx cy
    set candidates {}
    foreach iterm [$core_net($donor) getITerms] {
      set unit [$iterm getInst]
      if { [$iterm getIoType] ne "INPUT" || ![info exists unit_flops($unit)] || [info exists pinned($unit)] } {
        continue
      }
      lassign [center $unit] x y
      lappend candidates [list [expr { abs($x - $cx) + abs($y - $cy) }] $iterm]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      if { $need <= 0 } {
        break
      }
      set iterm [lindex $candidate 1]
      set unit [$iterm getInst]
      set size [llength $unit_flops($unit)]
      if { $size > $need } {
        continue
      }
      $iterm disconnect
      $iterm connect $core_net($receiver)
      foreach flop $unit_flops($unit) {
        set flop_group($flop) $receiver
        set flop_mux($flop) $core_mux($receiver)
        set sce [$flop findITerm SCE]
        $sce disconnect
        $sce connect $enable($receiver)
      }
      foreach key [array names unit_gates "$unit,*"] {
        set gate [lindex [split $key ,] 1]
        set sce [$gate findITerm SCE]
        $sce disconnect
        $sce connect $enable($receiver)
      }
      incr need -$size
      incr count($donor) -$size
      incr count($receiver) $size
      incr moved_flops $size
      incr moved_units
    }
  }
}
utl::info FLW 169 "Group flops before [array get initial], after [array get count];\
  moved $moved_flops flops in $moved_units units."

# SCAN ENABLES
# Every flop must see its own group's enable, through buffers at most.
set enable_fixes 0
foreach flop $flops {
  set sce [$flop findITerm SCE]
  lassign [net_source [$sce getNet]] root parity
  if { $root ne $enable($flop_group($flop)) || $parity } {
    $sce disconnect
    $sce connect $enable($flop_group($flop))
    incr enable_fixes
  }
}
if { $enable_fixes > 0 } {
  utl::info FLW 170 "Reconnected $enable_fixes scan enables to their group's net."
}

# CHAIN ORDER
# Columns from west to east, up one column and down the next, so a chain runs
# from the receive pads towards the transmit pads. A column holds about
# sqrt(3n) flops, which keeps the sum of vertical and horizontal wire small.
proc serpentine { flops } {
  set n [llength $flops]
  if { $n < 2 } {
    return $flops
  }
  set columns [expr { max(1, int(round(sqrt($n / 3.0)))) }]
  set points {}
  foreach flop $flops {
    lappend points [concat $flop [center $flop]]
  }
  set x_min [lindex [lsort -integer -index 1 $points] 0 1]
  set x_max [lindex [lsort -integer -index 1 $points] end 1]
  set width [expr { ($x_max - $x_min) / double($columns) + 1 }]
  set keyed {}
  foreach point $points {
    lassign $point flop x y
    set column [expr { int(($x - $x_min) / $width) }]
    set along [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A synchronizer's first stage goes straight ahead of its second stage, so
# that its output feeds that one flop alone, through data and scan input.
# Scan pins are left out of the count, since the stitch below rewires them,
# and buffers that timing-driven placement put between the stages are
# followed.
# Placement order put tx_data[12] after the tx_ready synchronizer's first
# stage in r26, and the crossing check failed in capture mode.
proc single_flop_load { flop } {
  set net [[$flop findITerm Q] getNet]
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE} } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return ""
    }
    set load [lindex $loads 0]
    if { [[$load getMTerm] getName] eq "D" } {
      return [$load getInst]
    }
    if { ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$load getInst] findITerm X] getNet]
  }
  return ""
}

proc follow_synchronizers { run stage_array } {
  upvar $stage_array first_stage
  foreach flop $run {
    if { ![info exists first_stage($flop)] } {
      continue
    }
    set second [single_flop_load $flop]
    set second_index [lsearch -exact $run $second]
    if { $second eq "" || $second_index < 0 } {
      continue
    }
    set run [lreplace $run [lsearch -exact $run $flop] [lsearch -exact $run $flop]]
    set second_index [lsearch -exact $run $second]
    set run [linsert $run $second_index $flop]
  }
  return $run
}

# Chains 2g and 2g+1 belong to group g. The link and ring flops of group 3 come
# first, smallest tree first, and the core flops follow from south to north,
# so each chain changes clock tree as seldom as possible.
foreach flop $flops {
  lappend segment_flops($flop_mux($flop)) $flop
}
set chain_runs {}
foreach group {0 1 2 3} {
  set sequence {}
  set others {}
  foreach mux $muxes_of_group($group) {
    if { $mux ne $core_mux($group) && [info exists segment_flops($mux)] } {
      lappend others [list [llength $segment_flops($mux)] $mux]
    }
  }
  foreach entry [lsort -integer -index 0 $others] {
    set mux [lindex $entry 1]
    foreach flop $segment_flops($mux) {
      lappend sequence $flop
    }
  }
  set core {}
  if { [info exists segment_flops($core_mux($group))] } {
    foreach flop $segment_flops($core_mux($group)) {
      lappend core [list [lindex [center $flop] 1] $flop]
    }
  }
  foreach entry [lsort -integer -index 0 $core] {
    lappend sequence [lindex $entry 1]
  }

  set half [expr { ([llength $sequence] + 1) / 2 }]
  foreach part [list [lrange $sequence 0 [expr { $half - 1 }]] [lrange $sequence $half end]] {
    # Runs of one clock tree each
    set runs {}
    set run {}
    set previous ""
    foreach flop $part {
      if { $previous ne "" && $flop_mux($flop) ne $previous } {
        lappend runs $run
        set run {}
      }
      lappend run $flop
      set previous $flop_mux($flop)
    }
    if { [llength $run] > 0 } {
      lappend runs $run
    }

    # A synchronizer's first stage never ends a run, so neither a chain nor the
    # path into a lockup latch starts at one.
    set ordered_runs {}
    foreach run $runs {
      set run [serpentine $run]
      set run [follow_synchronizers $run first_stage]
      if { [info exists first_stage([lindex $run end])] } {
        for { set i [expr { [llength $run] - 2 }] } { $i >= 0 } { incr i -1 } {
          if { ![info exists first_stage([lindex $run $i])] } {
            set flop [lindex $run $i]
            set run [concat [lreplace $run $i $i] [list $flop]]
            break
          }
        }
        if { [info exists first_stage([lindex $run end])] } {
          utl::error FLW 171 "Every flop of a run is a synchronizer's first stage."
        }
      }
      lappend ordered_runs $run
    }
    lappend chain_runs [list $group $ordered_runs]
  }
}

# STITCH
# Chain k shifts in on rx_data[k] and out on tx_data[k]. New nets never take a
# cell's name, which a Verilog netlist cannot hold. A lockup latch joins
# two clock trees: it is transparent while the launching clock is low, so the
# next tree's flop, whose edge may come late, still takes the old bit.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set inverter_master [$db findMaster sg13g2_inv_1]

proc place_beside { inst reference } {
  set location [$reference getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

proc output_net { block flop } {
  set q [$flop findITerm Q]
  if { [$q getNet] eq "NULL" } {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Removes the buffers and inverters that fed only a disconnected pin.
proc remove_unloaded { net } {
  while { $net ne "NULL" } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } {
        incr loads
      }
    }
    set driver [driver_of $net]
    if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""
         || ![is_buffer [$driver getInst]] } {
      return
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set report {}
set chain 0
set lockups 0
foreach entry $chain_runs {
  lassign $entry group runs
  set scan_in [pad_net $block "rx_data\[$chain\]" p2c]
  set previous_net $scan_in
  set previous_flop ""
  set length 0
  set chain_lockups 0
  foreach run $runs {
    if { $previous_flop ne "" } {
      set name "scan_chain${chain}_lockup$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set latch_out [odb::dbNet_create $block "${name}_q"]
      set tie_out [odb::dbNet_create $block "${name}_high"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_out
      [$tie findITerm L_HI] connect $tie_out
      [$latch findITerm Q] connect $latch_out
      place_beside $latch $previous_flop
      place_beside $tie $previous_flop
      set previous_net $latch_out
      incr chain_lockups
    }
    foreach flop $run {
      set scd [$flop findITerm SCD]
      $scd disconnect
      $scd connect $previous_net
      set previous_net [output_net $block $flop]
      set previous_flop $flop
      incr length
    }
  }

  # Scan out
  # The stand-in fed the scan-out mux from rx_data[k]; that pin now takes the
  # chain's last flop, through an inverter where the stand-in's path inverted.
  set output [driver_of [pad_net $block "tx_data\[$chain\]" c2p]]
  while { $output ne "" && [is_buffer [$output getInst]] } {
    set output [driver_of [[[$output getInst] findITerm A] getNet]]
  }
  if { $output eq "" } {
    utl::error FLW 172 "tx_data\[$chain\] has no scan-out mux."
  }
  set mux_pin ""
  foreach iterm [[$output getInst] getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" } {
      lassign [net_source [$iterm getNet]] root parity
      if { $root eq $scan_in } {
        set mux_pin $iterm
        set mux_parity $parity
      }
    }
  }
  if { $mux_pin eq "" } {
    utl::error FLW 173 "The tx_data\[$chain\] mux has no input from rx_data\[$chain\]."
  }
  set old_net [$mux_pin getNet]
  $mux_pin disconnect
  if { $mux_parity } {
    set inverter [odb::dbInst_create $block $inverter_master "scan_chain${chain}_out"]
    set inverted [odb::dbNet_create $block "scan_chain${chain}_out"]
    [$inverter findITerm A] connect $previous_net
    [$inverter findITerm Y] connect $inverted
    place_beside $inverter $previous_flop
    $mux_pin connect $inverted
  } else {
    $mux_pin connect $previous_net
  }
  if { $old_net ne $scan_in } {
    remove_unloaded $old_net
  }

  set first [lindex $runs 0 0]
  set last [lindex $runs end end]
  lappend report [list $chain $group $length $chain_lockups [$first getName] [$last getName]]
  lappend lengths $length
  incr lockups $chain_lockups
  incr chain
}

# New cells take the grid's supply rules.
global_connect

# BALANCE AND REPORT
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr { 100.0 * ($longest - $shortest) / $longest }]
utl::info FLW 174 "Scan chains: [llength $lengths], lengths $lengths, spread\
  [format %.2f $spread]%, $lockups lockup latches."
if { $spread > 5.0 } {
  utl::error FLW 175 "Scan chains differ by [format %.2f $spread]%, over 5%."
}

if { [info exists ::env(SCAN_CHAIN_REPORT)] } {
  set report_file $::env(SCAN_CHAIN_REPORT)
} elseif { [info exists ::env(REPORTS_DIR)] } {
  set report_file $::env(REPORTS_DIR)/scan_chains.tsv
} else {
  set report_file scan_chains.tsv
}
set stream [open $report_file w]
puts $stream "chain\tgroup\tlength\tlockups\tscan_in\tscan_out\tfirst\tlast"
foreach row $report {
  lassign $row chain group length chain_lockups first last
  puts $stream "$chain\t$group\t$length\t$chain_lockups\trx_data\[$chain\]\ttx_data\[$chain\]\t$first\t$last"
}
close $stream
