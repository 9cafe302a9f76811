read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

# Buffers, inverters and hold delay cells pass a scan bit on.
proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc net_source { net } {
  set parity 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" || ![is_repeater [$driver getInst]] } {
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

# Loads of a net seen through repeaters, with their inversion.
proc net_loads { net { parity 0 } { depth 0 } } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] && $depth < 64 } {
      set next [expr { [is_inverter $inst] ? 1 - $parity : $parity }]
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend loads {*}[net_loads [$output getNet] $next [expr { $depth + 1 }]]
        }
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

proc pad_net { block port pin } {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  return ""
}

# CLOCK ROOTS
# A mux's shift input is traced back through the branch buffers of the tree
# stage to its divider register's net.
array set mux_group {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
    set shift [[$inst findITerm A1] getNet]
    if { $shift ne "NULL" } {
      set shift [lindex [net_source $shift] 0]
    }
    if { $shift ne "NULL" && [regexp {shift_clk\\?\[([0-3])\\?\]$} [$shift getName] -> group] } {
      set mux_group($inst) $group
    }
  }
}

proc clock_mux { iterm } {
  global mux_group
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
      return $inst
    }
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp_* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

foreach group {0 1 2 3} {
  set enable($group) ""
}
foreach net [$block getNets] {
  if { [regexp {scan_en_grp\\?\[([0-3])\\?\]$} [$net getName] -> group] } {
    set enable($group) $net
  }
}

# REGISTERS
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    lappend scan_flops $inst
  } elseif { [regexp {^sg13g2_df} $master] && ![string match *u_test_clocks* [$inst getName]] } {
    fail "[$inst getName] is a plain flop outside test_clocks"
  }
}

proc first_stage { flop } {
  lassign [net_source [[$flop findITerm D] getNet]] net parity
  set driver [driver_of $net]
  if { $driver eq "" } {
    return 0
  }
  set inst [$driver getInst]
  if { [[$inst getMaster] isPad] } {
    return 1
  }
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set own [clock_mux [$flop findITerm CLK]]
    set other [clock_mux [$inst findITerm CLK]]
    # Each group's mux takes its functional clock from a leaf of its own, so the
    # clocks are compared at the root that the leaves share.
    return [expr { $own ne "" && $other ne ""
                   && [lindex [net_source [[$own findITerm A0] getNet]] 0]
                      ne [lindex [net_source [[$other findITerm A0] getNet]] 0] }]
  }
  set inputs 0
  set pads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" } {
      incr inputs
      set source [driver_of [lindex [net_source [$iterm getNet]] 0]]
      if { $source ne "" && [[[$source getInst] getMaster] isPad] } {
        incr pads
      }
    }
  }
  return [expr { $inputs > 0 && $pads == $inputs }]
}

# CLOCK GATES
# Every clock gate's loads are followed through buffers and inverters from
# GCLK. The scan simulation holds each gate's flops to its enable in capture,
# so a load that is no scan flop, lockup latch or further gate, or a flop
# clocked on the falling edge, leaves its gate unchecked and fails here.
proc is_clock_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]
}

proc clock_loads { net { parity 0 } { depth 0 } } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_clock_repeater $inst] && $depth < 64 } {
      set next [expr { [regexp {inv} [[$inst getMaster] getName]] ? 1 - $parity : $parity }]
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend loads {*}[clock_loads [$output getNet] $next [expr { $depth + 1 }]]
        }
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

array set gate_named {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    set gate_named([$inst getName]) $inst
  }
}
set clock_gates {}
foreach name [lsort [array names gate_named]] {
  lappend clock_gates $gate_named($name)
}

array set gate_index {}
set index 0
foreach gate $clock_gates {
  set gate_index($gate) $index
  incr index
}

array set flop_gate {}
array set parent_gate {}
array set gate_flops {}
foreach gate $clock_gates {
  set name [$gate getName]
  set gate_flops($gate) 0
  set enable_net [[$gate findITerm GATE] getNet]
  set output [[$gate findITerm GCLK] getNet]
  if { $enable_net eq "NULL" || $output eq "NULL" } {
    fail "clock gate $name has no GATE or GCLK net"
    continue
  }

  set children 0
  foreach load [clock_loads $output] {
    lassign $load iterm parity
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { $pin eq "CLK" && [string match sg13g2_sdf* $master] && !$parity } {
      set flop_gate($inst) $gate_index($gate)
      incr gate_flops($gate)
    } elseif { $pin eq "CLK" && [info exists gate_index($inst)] && !$parity } {
      set parent_gate($inst) $gate_index($gate)
      incr children
    } elseif { $pin eq "GATE_N" && [string match sg13g2_dll* $master] } {
      continue
    } else {
      fail "clock gate $name drives [$inst getName] ($master) pin $pin[expr { $parity ? ", inverted" : "" }]"
    }
  }
  if { $gate_flops($gate) == 0 && $children == 0 } {
    fail "clock gate $name drives no scan flop"
  }
}

set gate_rows {}
foreach gate $clock_gates {
  set group -1
  set mux [clock_mux [$gate findITerm CLK]]
  if { $mux eq "" } {
    fail "clock gate [$gate getName] has no clock root"
  } else {
    set group $mux_group($mux)
  }
  set parent [expr { [info exists parent_gate($gate)] ? $parent_gate($gate) : -1 }]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_name -
  if { [$gate findITerm SCE] ne "NULL" && [[$gate findITerm SCE] getNet] ne "NULL" } {
    set test_name [[[$gate findITerm SCE] getNet] getName]
  }
  set enable_name [expr { $enable_net eq "NULL" ? "-" : [$enable_net getName] }]
  lappend gate_rows [list $gate_index($gate) $group $parent $gate_flops($gate) [$gate getName] \
    $enable_name $test_name]
}
puts [format "clock gates %d  flops behind them %d" [llength $clock_gates] [array size flop_gate]]

# CHAINS
set test_mode [pad_net $block test_mode p2c]
array set on_chain {}
set order {}
set lengths {}
set table {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set group [expr { $chain / 2 }]
  set scan_in [pad_net $block "rx_data\[$chain\]" p2c]
  set scan_out [pad_net $block "tx_data\[$chain\]" c2p]
  if { $scan_in eq "" || $scan_out eq "" } {
    fail "chain $chain has no rx_data or tx_data pad"
    continue
  }

  # The scan-out mux passes A1 when test_mode is high at its select.
  set out_driver [driver_of [lindex [net_source $scan_out] 0]]
  set out_cell ""
  set out_pin ""
  if { $out_driver ne "" && [string match sg13g2_mux2_* [[[$out_driver getInst] getMaster] getName]] } {
    set out_cell [$out_driver getInst]
    lassign [net_source [[$out_cell findITerm S] getNet]] select select_parity
    if { $select eq $test_mode } {
      set out_pin [expr { $select_parity ? "A0" : "A1" }]
    }
  }
  if { $out_pin eq "" } {
    fail "chain $chain: tx_data\[$chain\] has no scan-out mux selected by test_mode"
    continue
  }

  set net $scan_in
  set parity 0
  set length 0
  set lockups 0
  set previous ""
  set latch_mux ""
  set done 0
  for { set step 0 } { $step < 100000 && !$done } { incr step } {
    set next {}
    foreach load [net_loads $net $parity] {
      lassign $load iterm load_parity
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { ($pin eq "SCD" && [string match sg13g2_sdf* $master])
           || ($pin eq "D" && [string match sg13g2_dll* $master])
           || ($inst eq $out_cell && $pin eq $out_pin) } {
        lappend next [list $iterm $load_parity]
      }
    }
    if { [llength $next] != 1 } {
      fail "chain $chain: [llength $next] scan loads after $length flops on net [$net getName]"
      break
    }
    lassign [lindex $next 0] iterm parity
    set inst [$iterm getInst]
    if { $inst eq $out_cell } {
      set done 1
      break
    }
    if { [string match sg13g2_dll* [[$inst getMaster] getName]] } {
      if { $previous eq "" } {
        fail "chain $chain starts with a latch"
      }
      set latch_mux [clock_mux [$inst findITerm GATE_N]]
      if { $previous ne "" && $latch_mux ne [clock_mux [$previous findITerm CLK]] } {
        fail "chain $chain: lockup [$inst getName] is not clocked by its launching tree"
      }
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }

    # Scan flop
    if { [info exists on_chain($inst)] } {
      fail "chain $chain: [$inst getName] is already on chain $on_chain($inst)"
      break
    }
    set on_chain($inst) $chain
    set gate [expr { [info exists flop_gate($inst)] ? $flop_gate($inst) : -1 }]
    lappend order [list $chain $length [$inst getName] $gate]
    set mux [clock_mux [$inst findITerm CLK]]
    if { $mux eq "" } {
      fail "chain $chain: [$inst getName] has no clock root"
    } elseif { $mux_group($mux) != $group } {
      fail "chain $chain: [$inst getName] is clocked from group $mux_group($mux)"
    }
    lassign [net_source [[$inst findITerm SCE] getNet]] root enable_parity
    if { $root ne $enable($group) || $enable_parity } {
      fail "chain $chain: [$inst getName] takes another scan enable"
    }
    if { $previous ne "" && $mux ne "" } {
      set previous_mux [clock_mux [$previous findITerm CLK]]
      if { $previous_mux ne $mux && $latch_mux eq "" } {
        fail "chain $chain: no lockup latch between [$previous getName] and [$inst getName]"
      }
    }
    if { $parity } {
      fail "chain $chain: [$inst getName] takes an inverted scan bit"
    }
    set latch_mux ""
    set previous $inst
    incr length
    set net [[$inst findITerm Q] getNet]
    if { $net eq "NULL" } {
      fail "chain $chain: [$inst getName] has no Q net"
      break
    }
  }
  if { !$done } {
    fail "chain $chain does not reach tx_data\[$chain\]"
  } elseif { $previous ne "" && [first_stage $previous] } {
    fail "chain $chain ends on synchronizer stage [$previous getName]"
  }
  lappend lengths $length
  lappend table [list $chain $group $length $lockups]
  puts [format "chain %d  group %d  %5d flops  %d lockups" $chain $group $length $lockups]
}

# COVERAGE AND BALANCE
set missing 0
foreach flop $scan_flops {
  if { ![info exists on_chain($flop)] } {
    if { $missing < 5 } {
      fail "[$flop getName] is on no chain"
    }
    incr missing
  }
}
if { $missing > 0 } {
  fail "$missing scan flops are on no chain"
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr { $longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0 }]
puts [format "chains %d  scan flops %d  longest %d  shortest %d  spread %.2f%%" \
  [llength $lengths] [llength $scan_flops] $longest $shortest $spread]
if { $spread > 5.0 } {
  fail "chains differ by [format %.2f $spread]%, over 5%"
}

if { [info exists ::env(CHAIN_TABLE)] } {
  set stream [open $::env(CHAIN_TABLE) w]
  puts $stream "chain\tgroup\tlength\tlockups"
  foreach row $table {
    puts $stream [join $row \t]
  }
  close $stream
}

# Position 0 is the flop next to the scan input.
if { [info exists ::env(CHAIN_ORDER)] } {
  set stream [open $::env(CHAIN_ORDER) w]
  puts $stream "chain\tposition\tinstance\tgate"
  foreach row $order {
    puts $stream [join $row \t]
  }
  close $stream
}

# The gate column of the order table indexes this table, and parent is the
# gate above a gate's clock pin, or -1.
if { [info exists ::env(CLOCK_GATES)] } {
  set stream [open $::env(CLOCK_GATES) w]
  puts $stream "gate\tgroup\tparent\tflops\tinstance\tenable_net\ttest_net"
  foreach row $gate_rows {
    puts $stream [join $row \t]
  }
  close $stream
}

if { $failures > 0 } {
  puts "CHAIN CHECK FAIL: $failures faults"
  exit 1
}
puts "CHAIN CHECK PASS"
