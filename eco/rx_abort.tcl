source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# QUERIES
# The change is found from the registers that the RTL names, through the
# gates that synthesis made around them. Each step checks the structure that
# it expects and stops the stage where the layout differs.
proc net_named { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 301 "No net $name in the base layout."
  }
  return $net
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 302 "[$inst getName] has no net on $pin."
  }
  return [$iterm getNet]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 303 "Net [$net getName] has no driver."
}

proc input_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [master_of $inst]]
}

proc is_register { inst } {
  return [regexp {^sg13g2_sdfrbpq_\d+$} [master_of $inst]]
}

# Pins behind a net through buffers and inverters, each with its polarity
# against the net (1 for the same value).
proc leaf_pins { net { polarity 1 } } {
  set leaves {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if { [is_repeater $inst] } {
      set next [expr { [string match sg13g2_inv* [master_of $inst]] ? !$polarity : $polarity }]
      lappend leaves {*}[leaf_pins [output_net $inst] $next]
    } else {
      lappend leaves [list $iterm $polarity]
    }
  }
  return $leaves
}

# The net at the head of a chain of buffers and inverters, and the polarity of
# the given net against it.
proc chain_head { net } {
  set polarity 1
  while { 1 } {
    set inst [driver_of $net]
    if { ![is_repeater $inst] } {
      return [list $net $polarity]
    }
    if { [string match sg13g2_inv* [master_of $inst]] } {
      set polarity [expr { !$polarity }]
    }
    set net [pin_net $inst A]
  }
}

# The registers that a pin's cell reaches within a few gates, not counting
# buffers and inverters.
proc reached_registers { iterm { depth 4 } } {
  set inst [$iterm getInst]
  if { [is_register $inst] } {
    return [list [$inst getName]]
  }
  set found {}
  if { $depth == 0 && ![is_repeater $inst] } {
    return [list "?"]
  }
  set net [output_net $inst]
  if { $net eq "NULL" } {
    return $found
  }
  set step [expr { [is_repeater $inst] ? 0 : 1 }]
  foreach next [input_pins $net] {
    lappend found {*}[reached_registers $next [expr { $depth - $step }]]
  }
  return [lsort -unique $found]
}

# EDITS
set eco_cells {}
set eco_nets {}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $name
  return $net
}

proc new_cell { master name pins } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach { pin net } $pins {
    [$inst findITerm $pin] connect $net
    lappend ::eco_nets [$net getName]
  }
  lappend ::eco_cells $inst
  return $inst
}

proc move_pin { iterm net } {
  utl::info FLW 322 "ECO pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [[$iterm getNet] getName] -> [$net getName]"
  lappend ::eco_nets [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}

# START
# The incremental session of the global router opens before the first edit,
# so that it follows every net that the change touches. Its layer and region
# settings do not stay with the database, so they are set again first.
set in_abort [net_named u_core.u_link_rx.in_abort]
set abort_register [driver_of $in_abort]
set valid [net_named u_core.u_link_rx.in_valid]
set pop_register [driver_of [net_named u_core.u_pkt_ctrl.u_rx.word_valid]]

source [file join $::env(ECO_FLOW_DIR) fastroute.tcl]
global_route -start_incremental

# RECEIVE LINK: HELD ABORT
# abort_held is set by an abort that finds rx_ready low and no word beside it,
# and cleared once the abort is written. abort_due is the abort that is new or
# held, and the write enable's first term becomes !(abort_due & rx_ready).
set last [net_named u_core.u_link_rx.in_last]
set ready [net_named u_core.u_link_rx.rx_ready]

set marker_gate ""
foreach iterm [input_pins $in_abort] {
  set inst [$iterm getInst]
  if { [master_of $inst] eq "sg13g2_nand2b_1" && [[$iterm getMTerm] getName] eq "A_N"
       && [pin_net $inst B] eq $last } {
    set marker_gate $inst
  }
}
if { $marker_gate eq "" } {
  utl::error FLW 304 "No gate of in_last and in_abort."
}
set no_marker [pin_net $marker_gate Y]
set write_gate [[lindex [input_pins $no_marker] 0] getInst]
if { [llength [input_pins $no_marker]] != 1 || [master_of $write_gate] ne "sg13g2_a21oi_1"
     || [[$write_gate findITerm A1] getNet] ne $no_marker
     || [chain_head [pin_net $write_gate A2]] ne [list $valid 0] } {
  utl::error FLW 305 "The FIFO write enable is not the expected a21oi of the marker and in_valid."
}

# rx_ready leaves its register on a short clock branch for the output pad, so
# the new gates take it from a branch of its buffer tree that does not lead
# to the pad, where a load would slow the output.
proc repeater_nets { net polarity } {
  set nets [list [list $net $polarity]]
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if { [is_repeater $inst] } {
      set next [expr { [string match sg13g2_inv* [master_of $inst]] ? !$polarity : $polarity }]
      lappend nets {*}[repeater_nets [output_net $inst] $next]
    }
  }
  return $nets
}

proc leads_to_pad { net } {
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if { [string match sg13g2_IOPad* [master_of $inst]] || ([is_repeater $inst] && [leads_to_pad [output_net $inst]]) } {
      return 1
    }
  }
  return 0
}

set not_ready ""
foreach entry [repeater_nets $ready 1] {
  lassign $entry net polarity
  if { !$polarity && ![leads_to_pad $net] && ($not_ready eq "" || [llength [$net getITerms]] < [llength [$not_ready getITerms]]) } {
    set not_ready $net
  }
}
if { $not_ready eq "" } {
  utl::error FLW 306 "No inverted branch of rx_ready off the pad path."
}

# The register's scan enable comes from a leaf of in_abort's scan enable
# tree that has room under the fanout limit of 8, nearest to in_abort.
lassign [chain_head [pin_net $abort_register SCE]] enable_root enable_polarity
lassign [$abort_register getLocation] ax ay
set enable ""
set best 0
foreach entry [repeater_nets $enable_root 1] {
  lassign $entry net polarity
  if { $polarity != $enable_polarity || [llength [input_pins $net]] >= 8 || [driver_of $net] eq "" } {
    continue
  }
  lassign [[driver_of $net] getLocation] dx dy
  set distance [expr { abs($dx - $ax) + abs($dy - $ay) }]
  if { $enable eq "" || $distance < $best } {
    set enable $net
    set best $distance
  }
}
if { $enable eq "" } {
  utl::error FLW 323 "No scan enable leaf with room for the new register."
}

# A small inverted branch of in_valid that stays as it is serves the new gate
# and the pins that lose their branch below.
set plain_inverted ""
foreach iterm [input_pins $valid] {
  set inst [$iterm getInst]
  if { [string match sg13g2_inv* [master_of $inst]] && [llength [leaf_pins [output_net $inst] 0]] <= 2 } {
    set plain_inverted [output_net $inst]
  }
}
if { $plain_inverted eq "" } {
  utl::error FLW 308 "No small inverted branch of in_valid."
}
set held [new_net u_core.u_link_rx.abort_held]
set held_next [new_net eco_abort_held_next]
set held_early [new_net eco_abort_held_early]
set abort_due [new_net eco_abort_due]
set write_off [new_net eco_write_off]
new_cell sg13g2_sdfrbpq_1 {u_core.u_link_rx.abort_held$_DFF_PP0_} [list \
  Q $held D $held_next CLK [pin_net $abort_register CLK] RESET_B [pin_net $abort_register RESET_B] \
  SCE $enable SCD $in_abort]
new_cell sg13g2_nand2b_1 eco_abort_due_gate [list A_N $held B $no_marker Y $abort_due]
new_cell sg13g2_nand2b_1 eco_write_off_gate [list A_N $not_ready B $abort_due Y $write_off]
new_cell sg13g2_and3_1 eco_abort_held_gate [list A $abort_due B $plain_inverted C $not_ready X $held_early]
# The register's next state passes a delay cell, because rx_ready is
# launched from its early clock branch and would break hold at abort_held.
new_cell sg13g2_dlygate4sd3_1 eco_abort_held_delay [list A $held_early X $held_next]
move_pin [$write_gate findITerm A1] $write_off

# SCAN CHAIN
# The new register follows in_abort in its chain, on the same clock leaf.
set successor ""
foreach iterm [input_pins $in_abort] {
  if { [[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne [$block findInst {u_core.u_link_rx.abort_held$_DFF_PP0_}] } {
    set successor $iterm
  }
}
if { $successor eq "" } {
  utl::error FLW 307 "in_abort has no scan successor."
}
move_pin $successor $held

# RECEIVE LINK: FIFO ENTRY
# Bit 17 of the entry is the abort flag, formerly !in_valid. Its 32 entry
# multiplexers now take !in_valid | abort_held. Buffer trees of in_valid that
# mostly serve bit 17 move to the new signal, and their few other pins move to
# a branch of in_valid that is left as it was.
set valid_held [new_net eco_valid_no_held]
new_cell sg13g2_nor2b_1 eco_valid_no_held_gate [list A $held B_N $valid Y $valid_held]

proc feeds_entry_bit { iterm bit } {
  if { [is_register [$iterm getInst]] } {
    return 0
  }
  set pattern [format {^u_core\.u_rx_fifo\.memory\[\d+\]\[%d\]} $bit]
  foreach name [reached_registers $iterm 2] {
    if { ![regexp $pattern [string map {\\ {}} $name]] } {
      return 0
    }
  }
  return 1
}

set trees {}
foreach iterm [input_pins $valid] {
  set inst [$iterm getInst]
  if { ![is_repeater $inst] } {
    continue
  }
  set polarity [expr { [string match sg13g2_inv* [master_of $inst]] ? 0 : 1 }]
  set entry 0
  set other {}
  foreach leaf [leaf_pins [output_net $inst] $polarity] {
    if { [feeds_entry_bit [lindex $leaf 0] 17] } {
      incr entry
    } else {
      lappend other $leaf
    }
  }
  if { $entry > [llength $other] } {
    lappend trees [list $iterm $other]
  }
}
if { [llength $trees] == 0 } {
  utl::error FLW 308 "The in_valid trees are not as expected."
}
foreach tree $trees {
  lassign $tree iterm other
  move_pin $iterm $valid_held
  foreach leaf $other {
    lassign $leaf pin polarity
    move_pin $pin [expr { $polarity ? $valid : $plain_inverted }]
  }
}

# Bit 17 pins on shared branches move one by one.
set moved_entry 0
foreach leaf [leaf_pins $valid] {
  lassign $leaf pin polarity
  if { [lsearch -exact $eco_cells [$pin getInst]] < 0 && [feeds_entry_bit $pin 17] } {
    if { !$polarity } {
      utl::error FLW 309 "An inverted bit 17 pin on a shared in_valid branch."
    }
    move_pin $pin $valid_held
    incr moved_entry
  }
}
set entry_pins 0
foreach leaf [leaf_pins $valid_held] {
  incr entry_pins [feeds_entry_bit [lindex $leaf 0] 17]
}
if { $entry_pins != 32 } {
  utl::error FLW 310 "Bit 17 reaches $entry_pins entries, not 32."
}

# Bit 0 of a one-word packet behind a held abort is set, which keeps the entry
# apart from a lone abort.
set data0 [net_named {u_core.u_link_rx.in_data\[0\]}]
set data_gate ""
foreach iterm [input_pins $data0] {
  if { [[$iterm getMTerm] getName] ne "SCD" && [feeds_entry_bit $iterm 0] } {
    set data_gate $iterm
  }
}
if { $data_gate eq "" } {
  utl::error FLW 311 "No entry gate on in_data\[0\]."
}
set data0_marked [new_net eco_data0_marked]
new_cell sg13g2_a21o_1 eco_data0_marked_gate [list A1 $held A2 $last B1 $data0 X $data0_marked]
move_pin $data_gate $data0_marked

# PACKET RECEIVE: MERGED ENTRY
# The FIFO's read data reach the word stage as !rd_data[17] (word_abort's
# gate), rd_data[16] (word_last's) and rd_data[0] (word_data[0]'s). pop is
# the head of word_valid's chain.
lassign [chain_head [pin_net $pop_register D]] pop pop_polarity
if { $pop_polarity != 1 } {
  utl::error FLW 312 "word_valid does not follow pop."
}
proc pop_side { net } {
  lassign [chain_head $net] head polarity
  return [expr { $head eq $::pop ? $polarity : -1 }]
}

set abort_gate [driver_of [pin_net [driver_of [net_named u_core.u_pkt_ctrl.u_rx.word_abort]] D]]
if { [master_of $abort_gate] ne "sg13g2_o21ai_1" || [pop_side [pin_net $abort_gate A2]] != 0 } {
  utl::error FLW 313 "word_abort's gate is not the expected o21ai."
}
set no_abort_read [pin_net $abort_gate A1]

set last_gate [driver_of [pin_net [driver_of [pin_net [driver_of [net_named u_core.u_pkt_ctrl.u_rx.word_last]] D]] A]]
if { [master_of $last_gate] ne "sg13g2_a22oi_1" || [pop_side [pin_net $last_gate A1]] != 1 } {
  utl::error FLW 314 "word_last's gate is not the expected a22oi."
}
set last_read [pin_net $last_gate A2]

set data0_gate [driver_of [pin_net [driver_of [net_named {u_core.u_pkt_ctrl.u_rx.word_data\[0\]}]] D]]
set data0_select [driver_of [pin_net $data0_gate B1]]
if { [master_of $data0_select] ne "sg13g2_nand2b_1" || [pop_side [pin_net $data0_select A_N]] != 0 } {
  utl::error FLW 315 "word_data\[0\]'s gate is not the expected one."
}
set data0_read [pin_net $data0_select B]

set state0 [net_named {u_core.u_pkt_ctrl.u_rx.state\[0\]}]
set state1 [net_named {u_core.u_pkt_ctrl.u_rx.state\[1\]}]
set idle ""
foreach iterm [input_pins $state0] {
  set inst [$iterm getInst]
  if { [master_of $inst] eq "sg13g2_nor2_1" && [lsort [list [pin_net $inst A] [pin_net $inst B]]] eq [lsort [list $state0 $state1]] } {
    set idle [output_net $inst]
  }
}
set busy ""
if { $idle ne "" } {
  foreach iterm [input_pins $idle] {
    if { [string match sg13g2_inv* [master_of [$iterm getInst]]] } {
      set busy [output_net [$iterm getInst]]
    }
  }
}
if { $idle eq "" || $busy eq "" } {
  utl::error FLW 316 "No IDLE decode of the receive state."
}

set last_kept [new_net eco_last_kept]
set merged [new_net eco_merged]
set no_split [new_net eco_no_split]
set pop_fifo [new_net eco_pop_fifo]
set no_pop_fifo [new_net eco_no_pop_fifo]
set no_abort_word [new_net eco_no_abort_word]
new_cell sg13g2_nor2b_1 eco_last_kept_gate [list A $data0_read B_N $last_read Y $last_kept]
new_cell sg13g2_nor2_1 eco_merged_gate [list A $no_abort_read B $last_kept Y $merged]
new_cell sg13g2_nand2_1 eco_no_split_gate [list A $merged B $busy Y $no_split]
new_cell sg13g2_and2_1 eco_pop_fifo_gate [list A $pop B $no_split X $pop_fifo]
new_cell sg13g2_nand2_1 eco_no_pop_fifo_gate [list A $pop B $no_split Y $no_pop_fifo]
new_cell sg13g2_a21o_1 eco_no_abort_word_gate [list A1 $merged A2 $idle B1 $no_abort_read X $no_abort_word]
move_pin [$abort_gate findITerm A1] $no_abort_word

# The read pointer's pins of pop move to the gated pop.
set fifo_pins 0
foreach leaf [leaf_pins $pop] {
  lassign $leaf pin polarity
  if { [lsearch -exact $eco_cells [$pin getInst]] >= 0 } {
    continue
  }
  set reached [reached_registers $pin]
  set pointer [lsearch -all -regexp $reached {^u_core\.u_rx_fifo\.rd_(binary|gray)}]
  if { [llength $pointer] == 0 } {
    continue
  }
  if { [llength $pointer] != [llength $reached] } {
    utl::error FLW 317 "A pop pin reaches both the read pointer and other registers: $reached"
  }
  move_pin $pin [expr { $polarity ? $pop_fifo : $no_pop_fifo }]
  incr fifo_pins
}
utl::info FLW 318 "ECO: $fifo_pins read pointer pins of pop, $moved_entry single entry pins, [llength $trees] in_valid trees moved."

# PLACEMENT
# Each new cell starts at the middle of the cells that it joins. Fill is
# taken out around those points, every other cell is locked, and the
# detailed placer moves only the new cells into free sites.
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
proc peer_centre { inst with_new } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 12 } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer eq $inst || (!$with_new && [lsearch -exact $::eco_cells $peer] >= 0) } {
        continue
      }
      lassign [$peer getLocation] px py
      incr x $px
      incr y $py
      incr count
    }
  }
  if { $count == 0 } {
    return [$::abort_register getLocation]
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# The new register stays beside in_abort, whose clock leaf it shares. The
# gates start at the cells that they join, and then move three times to the
# middle of all their peers, new cells included, so that a chain of new gates
# stays together.
set centres [dict create]
foreach inst $eco_cells {
  dict set centres $inst [peer_centre $inst 0]
}
for { set round 0 } { $round < 3 } { incr round } {
  foreach inst $eco_cells {
    $inst setLocation {*}[dict get $centres $inst]
  }
  foreach inst $eco_cells {
    dict set centres $inst [peer_centre $inst 1]
  }
}
dict set centres [$block findInst {u_core.u_link_rx.abort_held$_DFF_PP0_}] [$abort_register getLocation]

set fill_removed {}
foreach inst $eco_cells {
  lassign [dict get $centres $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach fill [$block getInsts] {
    if { ![string match sg13g2_fill_* [master_of $fill]] } {
      continue
    }
    set box [$fill getBBox]
    if { [$box xMax] > $x - 15000 && [$box xMin] < $x + 15000 && [$box yMax] > $y - 8000 && [$box yMin] < $y + 8000 } {
      lappend fill_removed [list [$fill getName] [master_of $fill] {*}[$fill getLocation] [$fill getOrient]]
      odb::dbInst_destroy $fill
    }
  }
}
foreach inst [$block getInsts] {
  if { [lsearch -exact $eco_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [lsearch -exact $eco_cells $inst] < 0 } {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  } else {
    $inst setPlacementStatus PLACED
  }
}

# Fill that no new cell covers goes back as it was.
set fill_kept 0
foreach fill $fill_removed {
  lassign $fill name master x y orient
  set width [[$db findMaster $master] getWidth]
  set covered 0
  foreach inst $eco_cells {
    set box [$inst getBBox]
    if { [$box xMax] > $x && [$box xMin] < $x + $width && [$box yMin] <= $y && [$box yMax] > $y } {
      set covered 1
    }
  }
  if { !$covered } {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus [dict get $status $name]
    incr fill_kept
  }
}
global_connect
utl::info FLW 319 "ECO: [llength $eco_cells] cells placed, [expr { [llength $fill_removed] - $fill_kept }] fill cells taken out."
foreach inst $eco_cells {
  utl::info FLW 320 [format "ECO cell %s %s %s at %.2f %.2f" [$inst getName] [master_of $inst] [$inst getPlacementStatus] \
    [expr { [lindex [$inst getLocation] 0] / 1000.0 }] [expr { [lindex [$inst getLocation] 1] / 1000.0 }]]
}

# ROUTING
# Only the nets that the change touched lose their wires and are routed again.
set touched [lsort -unique $eco_nets]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 321 "ECO reroutes [llength $touched] nets: [join $touched { }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_rx_abort.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/rx_abort_route_drc.rpt -verbose 1

# FILL
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
