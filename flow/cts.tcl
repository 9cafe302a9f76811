set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_procs.tcl]

# The I/O cell on a port's net, not its bond pad.
proc pad_of_port { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$inst findITerm c2p] ne "NULL" || [$inst findITerm p2c] ne "NULL" } {
      return $inst
    }
  }
  utl::error FLW 181 "Port $port has no pad."
}

# The register behind a net, found back through buffers, inverters and both
# data inputs of the scan output multiplexers. Repair can leave long chains
# of inverters on these paths.
proc register_behind { net depth } {
  set driver [net_driver $net]
  if { $driver eq "" || $depth > 32 } {
    return ""
  }
  if { [[$driver getMaster] isSequential] } {
    return $driver
  }
  foreach pin {A A0 A1} {
    set input [$driver findITerm $pin]
    if { $input ne "NULL" && [$input getNet] ne "NULL" } {
      set register [register_behind [$input getNet] [expr { $depth + 1 }]]
      if { $register ne "" } {
        return $register
      }
    }
  }
  return ""
}

proc register_of_output { block port } {
  set register [register_behind [[[pad_of_port $block $port] findITerm c2p] getNet] 0]
  if { $register eq "" } {
    utl::error FLW 182 "No register drives $port."
  }
  return $register
}

proc find_cell { block pattern } {
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 183 "No cell matches $pattern."
}

# Moves a pin to another net and removes the buffer that then drives nothing.
proc move_load { iterm net } {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if { [llength [$old_net getITerms]] == 1 } {
    set buffer [net_driver $old_net]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
  }
}

# Removes tree cells left driving nothing, up to the first one with other loads.
proc remove_idle_branch { net } {
  while { [llength [$net getITerms]] == 1 } {
    set driver [net_driver $net]
    if { $driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      return
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

# RECEIVE READY BRANCH
# The rx_ready register leaves the tree and hangs on the rx_clk mux output
# beside the pads, so its clock arrives about 0.5 ns after the pad edge. The
# full tree would leave rx_ready about 1.4 ns late at the slow corner. The
# buffers that the tree builder put between the pad and the mux go, and a
# buffer beside the mux drives the tree's root wire, which runs to the middle
# of the die.
set rx_mux [find_cell $block {u_test_clocks\.u_rx_mux\.}]
set pad_net [[[pad_of_port $block rx_clk] findITerm p2c] getNet]
set mux_input ""
foreach pin {A0 A1} {
  set buffers {}
  set net [[$rx_mux findITerm $pin] getNet]
  while { $net ne $pad_net && [llength $buffers] < 8 } {
    set buffer [net_driver $net]
    if { $buffer eq "" || [$buffer findITerm A] eq "NULL" } {
      break
    }
    lappend buffers $buffer
    set net [[$buffer findITerm A] getNet]
  }
  if { $net eq $pad_net } {
    set mux_input [$rx_mux findITerm $pin]
    break
  }
}
if { $mux_input eq "" } {
  utl::error FLW 187 "The rx_clk mux has no input from the rx_clk pad."
}
set inverters [llength [lsearch -all -glob [lmap buffer $buffers { [$buffer getMaster] getName }] *_inv_*]]
if { $inverters % 2 != 0 } {
  utl::error FLW 190 "An odd number of inverters stands between the rx_clk pad and its mux."
}
$mux_input disconnect
$mux_input connect $pad_net
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set output_net [$iterm getNet]
    }
  }
  utl::info FLW 189 "Removed [[$buffer getMaster] getName] [$buffer getName] ahead of the rx_clk mux."
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

set rx_root [[$rx_mux findITerm X] getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] rx_clk_root_buffer]
set root_net [odb::dbNet_create $block rx_clk_root]
$root_net setSigType CLOCK
foreach iterm [$rx_root getITerms] {
  if { [$iterm getIoType] eq "INPUT" } {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root_buffer findITerm A] connect $rx_root
[$root_buffer findITerm X] connect $root_net
$root_buffer setLocation {*}[$rx_mux getLocation]
$root_buffer setPlacementStatus PLACED

set ready_clock [[register_of_output $block rx_ready] findITerm CLK]
move_load $ready_clock $rx_root
utl::info FLW 184 "rx_ready register clocked from [$rx_root getName]; [llength $buffers] buffers taken out ahead of the mux."

# CORE CLOCK ROOT
# The tree builder counts the shift-clock divider among the sinks of core_clk
# and balances it against the group trees below the clock muxes. It put a dozen
# buffers ahead of the divider and led the trunk from the pad 500 um east and
# back before the muxes, so the divider was clocked 2.7 ns after the pad edge
# and every shift clock started that late. The divider is held in reset in
# functional mode and needs no balance, and the muxes sit together beside the
# pad. The common trunk and the divider's branch are taken out. A buffer
# beside the muxes drives the branches that the tree builder left for each
# mux, which keep the groups balanced, and another drives the divider.
proc is_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc cell_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_loads { net } {
  lmap iterm [$net getITerms] { expr { [$iterm getIoType] eq "INPUT" ? $iterm : [continue] } }
}

# Tree cells below a net, each with whether a clock mux lies below it.
proc collect_tree { net cells_name } {
  upvar 1 $cells_name cells
  set reaches_mux 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if { [is_tree_cell $inst] } {
      set below [collect_tree [cell_output $inst] cells]
      set cells($inst) $below
      set reaches_mux [expr { $reaches_mux || $below }]
    } elseif { [string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
      set reaches_mux 1
    }
  }
  return $reaches_mux
}

set core_pad_net [[[pad_of_port $block core_clk] findITerm p2c] getNet]
set trunk {}
set branch_net $core_pad_net
while { [llength [net_loads $branch_net]] == 1 } {
  set cell [[lindex [net_loads $branch_net] 0] getInst]
  if { ![is_tree_cell $cell] } {
    break
  }
  lappend trunk $cell
  set branch_net [cell_output $cell]
}
array set tree {}
collect_tree $branch_net tree

set divider_pins {}
foreach iterm [net_loads $branch_net] {
  if { [[[$iterm getInst] getMaster] isSequential] } {
    lappend divider_pins $iterm
  }
}
set divider_cells {}
foreach inst [array names tree] {
  if { $tree($inst) } {
    continue
  }
  lappend divider_cells $inst
  foreach iterm [net_loads [cell_output $inst]] {
    if { ![is_tree_cell [$iterm getInst]] } {
      if { ![[[$iterm getInst] getMaster] isSequential] } {
        utl::error FLW 193 "[[$iterm getInst] getName] hangs on the core_clk tree beside the divider."
      }
      lappend divider_pins $iterm
    }
  }
}
foreach inst $divider_cells {
  set output [cell_output $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set inverters [llength [lsearch -all -glob [lmap cell $trunk { [$cell getMaster] getName }] *_inv_*]]
if { [llength $trunk] > 0 } {
  set location [[lindex $trunk end] getLocation]
  foreach cell $trunk {
    set output [cell_output $cell]
    odb::dbInst_destroy $cell
    if { $output ne $branch_net } {
      odb::dbNet_destroy $output
    }
  }
  if { $inverters % 2 == 0 } {
    set root_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] core_clk_root_buffer]
    [$root_cell findITerm X] connect $branch_net
  } else {
    set root_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] core_clk_root_inverter]
    [$root_cell findITerm Y] connect $branch_net
  }
  [$root_cell findITerm A] connect $core_pad_net
  $root_cell setLocation {*}$location
  $root_cell setPlacementStatus PLACED
  $root_cell setDoNotTouch 1
}

# The divider registers get a buffer of their own, so that neither net
# exceeds the kit's fanout limit of 8.
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] core_clk_divider_buffer]
set divider_net [odb::dbNet_create $block core_clk_divider]
$divider_net setSigType CLOCK
[$divider_buffer findITerm A] connect $core_pad_net
[$divider_buffer findITerm X] connect $divider_net
if { [llength $divider_pins] == 0 } {
  utl::error FLW 195 "No divider register hangs on the core_clk tree."
}
foreach iterm $divider_pins {
  $iterm disconnect
  $iterm connect $divider_net
}
$divider_buffer setLocation {*}[[[lindex $divider_pins 0] getInst] getLocation]
$divider_buffer setPlacementStatus PLACED
$divider_buffer setDoNotTouch 1
utl::info FLW 194 "core_clk root: [llength $trunk] trunk cells and [llength $divider_cells] divider branch cells removed, [llength $divider_pins] divider registers on their own buffer."

# FORWARDED TRANSMIT CLOCK
# The tx_clk pad is tapped from the tree one level above the leaves that clock
# the transmit output registers, so the forwarded clock leaves the tree ahead
# of their launch. Its hold check against tx_data needs the leaf's delay.
set transmit_ports {tx_valid tx_last}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend transmit_ports "tx_data\[$bit\]"
}
array set parent_count {}
foreach port $transmit_ports {
  set leaf_net [[[register_of_output $block $port] findITerm CLK] getNet]
  set leaf [net_driver $leaf_net]
  set input [$leaf findITerm A]
  if { $input eq "NULL" } {
    utl::warn FLW 186 "$port is clocked from [[$leaf getMaster] getName] [$leaf getName], which is no buffer."
    set parent $leaf_net
  } else {
    set parent [$input getNet]
  }
  if { [info exists parent_count([$parent getName])] } {
    incr parent_count([$parent getName])
  } else {
    set parent_count([$parent getName]) 1
  }
}
set tap ""
foreach name [array names parent_count] {
  if { $tap eq "" || $parent_count($name) > $parent_count($tap) } {
    set tap $name
  }
}

# The tree builds levels from inverters too, so the tap moves up the tree
# until an even number of inverters stands between it and the clock mux.
proc inverted_net { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      return $inverted
    }
    if { [string match sg13g2_inv_* [[$driver getMaster] getName]] } {
      set inverted [expr { 1 - $inverted }]
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 180 "No clock mux within 64 cells above [$net getName]."
}

set tap_net [$block findNet $tap]
while { [inverted_net $tap_net] } {
  set tap_net [[[net_driver $tap_net] findITerm A] getNet]
}
set tap [$tap_net getName]
set tx_clock_pin [[pad_of_port $block tx_clk] findITerm c2p]
move_load $tx_clock_pin $tap_net
utl::info FLW 185 "tx_clk pad tapped from $tap, in phase with rx_clk."

# Timing repair below keeps these clock nets as they are.
set_dont_touch [get_nets [list [$rx_root getName] $tap [$core_pad_net getName] [$branch_net getName] \
  [$divider_net getName]]]

# CONSTRAINTS WITH THE TREE
# The port delays count from each clock's pad, so the constraints are read
# again now that the tree gives every register its real arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# The tree builder clocks the SRAMs on a tree of their own, which arrived up
# to 0.33 ns after the read registers beside them (u_ctx_key0 in release
# 2.0), and the read into those registers is the closest path of the chip.
# Each SRAM's clock pins move up the tree that clocks its read registers, to
# a net above every clock gate that leads the earliest of those registers.
# Arrivals here are estimates from placement.
estimate_parasitics -placement

# Nets above a register's clock pin, lowest first, each with whether it lies
# above every clock gate and behind an even number of inverters.
proc nets_above { net } {
  set nets {}
  set parity 0
  set top_gated -1
  for { set depth 0 } { $depth < 64 } { incr depth } {
    lappend nets [list $net $parity]
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] } {
      set top_gated $depth
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv)_} $master] } {
      if { [string match sg13g2_inv_* $master] } {
        set parity [expr { 1 - $parity }]
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set result {}
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    lassign [lindex $nets $index] net parity
    lappend result [list $net [expr { $index > $top_gated && !$parity }]]
  }
  return $result
}

set macros {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend macros $inst
  }
}
set sram_moves 0
foreach macro $macros {
  set clock_pins [lmap name {A_CLK A_BIST_CLK} { $macro findITerm $name }]
  set registers [sram_read_registers $macro]
  set macro_arrival [clock_arrival [iterm_name [lindex $clock_pins 0]]]
  set earliest ""
  foreach register $registers {
    set arrival [clock_arrival "[$register getName]/CLK"]
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
  }

  # The routed layout came out up to 50 ps later than these estimates, so the
  # SRAM is kept 80 ps ahead of its read registers, and at most 0.22 ns, since
  # the skew of the whole clock cannot spare more.
  set margin 0.080
  set lead_limit 0.220
  set lead [expr { $earliest - $macro_arrival }]
  if { $lead >= $margin && $lead <= $lead_limit } {
    utl::info FLW 205 [format "%s clocked at %.3f ns, read registers from %.3f ns: left as built." \
      [$macro getName] $macro_arrival $earliest]
    continue
  }

  # Candidates are the nets above every gate of the read registers, driven
  # from within 400 um of the SRAM's clock pin, latest first. On layout d a
  # net from farther away left one SRAM's clock with 1.1 ns of slew.
  set pin_box [[lindex $clock_pins 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set reach [expr { 400 * [$block getDbUnitsPerMicron] }]
  set candidates {}
  set seen {}
  foreach register $registers {
    foreach entry [nets_above [[$register findITerm CLK] getNet]] {
      lassign $entry net eligible
      if { !$eligible || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      set driver_pin ""
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] eq "OUTPUT" } {
          set driver_pin $iterm
        }
      }
      if { $driver_pin eq "" || [llength [$net getITerms]] + 1 > 9 } {
        continue
      }
      set driver_box [[$driver_pin getInst] getBBox]
      if { abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y) > $reach } {
        continue
      }
      lappend candidates [list [clock_arrival [iterm_name $driver_pin]] $net [$driver_box xMin] [$driver_box yMin]]
    }
  }

  # The SRAM hangs on a new buffer beside the candidate's driver, so that
  # the wire to its pins loads no net that also clocks the read registers'
  # gates. On layout e that wire, straight on such a net, made u_ctx_salt1's
  # read registers the latest sinks of core_clk.
  set pin_name [iterm_name [lindex $clock_pins 0]]
  set old_net [[lindex $clock_pins 0] getNet]
  set target ""
  set added 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate target_arrival net x y
    set name "[$macro getName]_clock_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin $clock_pins {
      $pin disconnect
      $pin connect $output
    }
    estimate_parasitics -placement
    set arrival [clock_arrival $pin_name]
    if { $arrival + $margin <= $earliest } {
      set target $net
      set net $output
      break
    }
    foreach pin $clock_pins {
      $pin disconnect
      $pin connect $old_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  if { $target eq "" } {
    utl::error FLW 206 "No net above the read registers of [$macro getName] clocks it in time."
  }
  remove_idle_branch $old_net

  # Buffers beside the SRAM's clock pin then delay its clock, one at a time,
  # until it leads the read registers by at most the limit, and a buffer that
  # would bring it within the margin is taken back.
  while { $arrival + $lead_limit < $earliest && $added < 6 } {
    incr added
    set name "[$macro getName]_clock_delay$added"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach pin $clock_pins {
      $pin disconnect
      $pin connect $output
    }
    estimate_parasitics -placement
    set delayed [clock_arrival $pin_name]
    if { $delayed + $margin > $earliest } {
      foreach pin $clock_pins {
        $pin disconnect
        $pin connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr added -1
      break
    }
    set net $output
    set arrival $delayed
  }
  incr sram_moves
  utl::info FLW 207 [format "%s moved from %.3f ns to a buffer on net %s (driven at %.3f ns) and %d delay buffers, now %.3f ns; read registers from %.3f ns." \
    [$macro getName] $macro_arrival [$target getName] $target_arrival $added $arrival $earliest]
}
utl::info FLW 208 "$sram_moves SRAMs moved up their read registers' tree."

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
global_connect

# REPORTS
report_clock_skew
report_clock_latency -include_internal_latency
report_checks -path_delay max -to [get_ports rx_ready] -format full_clock_expanded
report_checks -path_delay min -to [get_ports tx_data*] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
