set block [ord::get_db_block]

# SUPPLY PAD JOINS
# The joins defined with the grid need its ring, which exists from pdngen on.
set supply_pads 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss} } {
    incr supply_pads
  }
}
set joins [add_supply_joins]
if { $joins != $supply_pads || $joins == 0 } {
  utl::error FLW 142 "$joins of $supply_pads supply pads are joined to the core ring."
}

# SUPPLY CONNECTIONS
# Every supply pin is on its net, and each net's grid is one piece with the
# pads.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open] > 0 } {
  utl::error FLW 141 "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]."
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
