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
