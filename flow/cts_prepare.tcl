set block [ord::get_db_block]
set fixed {}

# SHIFT CLOCK INVERTERS
# Global placement leaves the inverters that clock the falling-edge scan
# enable registers near the middle of the die, 1.5 mm from the divider that
# drives them, and the shift clock then reaches them with 2.8 ns of slew. They
# go back beside their divider register.
foreach inst [$block getInsts] {
  if { ![regexp {u_test_clocks\.shift_clk\\?\[([0-3])\\?\]\$} [$inst getName] -> group] } {
    continue
  }
  set shift_net($group) [[$inst findITerm Q] getNet]
  foreach iterm [$shift_net($group) getITerms] {
    set load [$iterm getInst]
    if { [string match sg13g2_inv_* [[$load getMaster] getName]] } {
      $load setLocation {*}[$inst getLocation]
      $load setPlacementStatus PLACED
      lappend fixed $load
    }
  }
}

# SHIFT CLOCK BRANCHES
# shift_clk3 clocks the core group-3 tree, the rx_clk tree and the ring_clk
# tree, whose muxes lie beside three different pads. The receive branch runs
# 1 mm north to the rx_clk mux and then through that mux and the tree's root
# buffer, so it gets the strongest buffer and still arrives last. The group-3
# and ring branches each get a delay cell ahead of a buffer so that the three
# trees start together in shift. The cells sit on the shift inputs alone and
# leave every functional clock as it is. Without the delay cells the ring and
# group-3 trees started about 0.3 ns ahead of the receive tree on the routed
# layout. The other groups' muxes sit beside their divider registers and need
# no buffer.
set divider [[lindex [lmap iterm [$shift_net(3) getITerms] {
  expr { [$iterm getIoType] eq "OUTPUT" ? $iterm : [continue] } }] 0] getInst]

proc mux_shift_input { net pattern } {
  foreach iterm [$net getITerms] {
    if { [regexp $pattern [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A1" } {
      return $iterm
    }
  }
  utl::error FLW 192 "No clock mux matching $pattern takes [$net getName]."
}

# Puts a chain of new cells, named after the branch, between net and pin.
proc insert_chain { block net pin masters name location } {
  set cells {}
  set index 0
  foreach master $masters {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_[incr index]]
    set output [odb::dbNet_create $block ${name}_net$index]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    lappend cells $cell
    set net $output
  }
  $pin disconnect
  $pin connect $net
  return $cells
}

set location [$divider getLocation]
set branches [list \
  core {u_test_clocks\.gen_group\\?\[3\\?\]\.u_core_mux\.} {sg13g2_dlygate4sd1_1 sg13g2_buf_8} \
  rx {u_test_clocks\.u_rx_mux\.} {sg13g2_buf_16} \
  ring {u_test_clocks\.u_ring_mux\.} {sg13g2_dlygate4sd1_1 sg13g2_buf_8}]
foreach { branch pattern masters } $branches {
  set mux_input [mux_shift_input $shift_net(3) $pattern]
  lappend fixed {*}[insert_chain $block $shift_net(3) $mux_input $masters shift_clk3_$branch $location]
}

# CLOCK GATE COPIES
# A gate that drives a whole bank gets a subtree of its own below its cell,
# and the tree builder delays every other branch of the clock to match it. On
# layout b, with single gates over banks of up to 576 flops, that took
# shift_clk2's insertion to 3.65 ns. Each gate is copied so that every copy
# clocks at most 16 flops, which it reaches through one leaf level at most.
# The copies take the gate's clock, enable and test enable, and each sits at
# the middle of its flops.
set copy_limit 16

proc center_of { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $iterms]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# Halves a set of clock pins across its longer side until each part is
# small enough.
proc split_sinks { iterms limit } {
  if { [llength $iterms] <= $limit } {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [$box xMin] [$box yMin]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $points]
  set half [expr { [llength $sorted] / 2 }]
  set first [lmap point [lrange $sorted 0 [expr { $half - 1 }]] { lindex $point 0 }]
  set second [lmap point [lrange $sorted $half end] { lindex $point 0 }]
  return [concat [split_sinks $first $limit] [split_sinks $second $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] { expr { [$iterm getIoType] eq "INPUT" ? $iterm : [continue] } }]
  if { [llength $sinks] == 0 } {
    utl::error FLW 212 "Clock gate [$gate getName] drives nothing."
  }
  set parts [split_sinks $sinks $copy_limit]
  $gate setLocation {*}[center_of [lindex $parts 0]]
  $gate setPlacementStatus PLACED
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[center_of $part]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
utl::info FLW 213 "[llength $gates] clock gates, $copies copies added so that each clocks at most $copy_limit flops."

global_connect
detailed_placement

# FIXED CLOCK ROOTS
# The clock muxes, the divider and its scan enable registers, the cells above
# and the rx_ready register stay beside their pads. The tree builder would
# otherwise move each mux to the middle of its tree, and the rx_clk branch to
# rx_ready would cross half the die.
foreach inst [$block getInsts] {
  if { [regexp {u_test_clocks\.} [$inst getName]] || [regexp {u_link_rx\.rx_ready\$} [$inst getName]] } {
    lappend fixed $inst
  }
}
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
utl::info FLW 188 "[llength $fixed] clock root cells fixed beside their pads."
