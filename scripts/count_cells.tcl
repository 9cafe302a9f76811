set root [file normalize [file join [file dirname [info script]] ..]]
set netlist [expr { [info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/flow/synth/tevel_chip.v" }]
if { ![file exists $netlist] } {
  puts "FAIL  netlist $netlist is missing"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/sg13g2_io.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_verilog $netlist
link_design tevel_chip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS
# The netlist is flat. Registers, SRAMs, clock gates and pads keep their
# hierarchy path in the instance name, and combinational cells get numbered
# names. These units are counted apart from the unit around them.
set sub_units {u_hmac_ctrl.u_sha1 u_pkt_ctrl.u_rx u_pkt_ctrl.u_crypt u_pkt_ctrl.u_tx}

proc unit_of { name } {
  global sub_units
  if { [string match u_pad_* $name] } {
    return tevel_chip
  }
  if { ![string match u_core.* $name] } {
    return ""
  }
  set path [split [string range $name 7 end] .]
  set first [lindex $path 0]
  set pair [join [lrange $path 0 1] .]
  if { $pair in $sub_units } {
    return $pair
  }
  if { [regexp {^u_(ctx_(key|salt|hash|seq|tag)\d*|pkt_buf[01])$} $first] } {
    return "SRAM wrappers"
  }
  if { [regexp {_reset$} $first] } {
    return reset_sync
  }
  if { $first eq "u_mbist_mode_sync" } {
    return u_mbist
  }
  return $first
}

# REGISTER GROUPS
# First match wins. Names are the path below u_core with indices and the
# synthesis suffix removed.
set register_groups {
  {"AES keystream FIFO"                       {u_aes_ctr.g_entry.* u_aes_ctr.filled u_aes_ctr.read_word u_aes_ctr.write_block}}
  {"AES state, round key, key and counter"    {u_aes_ctr.*}}
  {"SHA-1 message schedule"                   {u_hmac_ctrl.u_sha1.schedule}}
  {"SHA-1 working state and chaining value"   {u_hmac_ctrl.u_sha1.*}}
  {"HMAC word packing and outer state hold"   {u_hmac_ctrl.*}}
  {"Context bus registers near AES and HMAC"  {u_ctx_lookup.bus u_ctx_lookup.lk_inner u_ctx_lookup.lk_outer u_ctx_lookup.lk_key_out}}
  {"Lookup pipeline"                          {u_ctx_lookup.*}}
  {"Tentative records and commit entries"     {u_seq_unit.rec_* u_seq_unit.alt_* u_seq_unit.entry_* u_seq_unit.g_record.* u_seq_unit.g_tentative.* u_seq_unit.g_entry.*}}
  {"Committed state, index and IV"            {u_seq_unit.*}}
  {"SRAM read registers"                      {u_ctx_key?.rdata u_ctx_salt?.rdata u_ctx_hash?.rdata u_ctx_seq?.rdata u_ctx_tag.rdata u_pkt_buf?.rdata}}
  {"BIST compare in the SRAM wrappers"        {u_ctx_key?.* u_ctx_salt?.* u_ctx_hash?.* u_ctx_seq?.* u_ctx_tag.* u_pkt_buf?.*}}
  {"Crypto pass read queue and tag window"    {u_pkt_ctrl.u_crypt.queue u_pkt_ctrl.u_crypt.window}}
  {"Crypto pass control"                      {u_pkt_ctrl.u_crypt.*}}
  {"Transmit tags and read queue"             {u_pkt_ctrl.u_tx.slot_tag u_pkt_ctrl.u_tx.tag_shift u_pkt_ctrl.u_tx.queue}}
  {"Transmit framing"                         {u_pkt_ctrl.u_tx.*}}
  {"Receive word packing"                     {u_pkt_ctrl.u_rx.*}}
  {"Packet order and slot records"            {u_pkt_ctrl.*}}
  {"Packet buffer access"                     {u_pkt_buf.*}}
  {"Receive FIFO"                             {u_rx_fifo.*}}
  {"Transmit FIFO"                            {u_tx_fifo.*}}
  {"Statistics counters"                      {u_ctx_loader.counter}}
  {"Ring register file and loader"            {u_ctx_loader.*}}
  {"Ring frames and handshake"                {u_ring_if.*}}
  {"Memory BIST controller"                   {u_mbist.* u_mbist_mode_sync.*}}
  {"Header parser"                            {u_hdr_parse.*}}
  {"Link input and output registers"          {u_link_rx.* u_link_tx.*}}
  {"Reset synchronizers"                      {u_*_reset.*}}
  {"Test clocks and scan enables"             {u_test_clocks.*}}
}

proc add { dictionary key value } {
  upvar $dictionary table
  if { [dict exists $table $key] } {
    set value [expr { [dict get $table $key] + $value }]
  }
  dict set table $key $value
}

proc register_group { name } {
  global register_groups
  regsub {^u_core\.} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  foreach entry $register_groups {
    foreach pattern [lindex $entry 1] {
      if { [string match $pattern $name] } {
        return [lindex $entry 0]
      }
    }
  }
  return "other registers"
}

# CELL KINDS
set unit_cells [dict create]
set unit_registers [dict create]
set unit_area [dict create]
set group_registers [dict create]
set buffers 0
set inverters 0
set ties 0
set standard_cells 0
set standard_area 0.0
set register_count 0
set register_area 0.0
set combinational {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set cell [$master getName]
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  set named($inst) [unit_of $name]
  if { [$master isBlock] || [string match PAD* [$master getType]] } {
    continue
  }
  incr standard_cells
  set standard_area [expr { $standard_area + $area }]
  set cell_area($inst) $area
  if { [string match sg13g2_dfr* $cell] } {
    incr register_count
    set register_area [expr { $register_area + $area }]
    dict incr unit_registers $named($inst)
    dict incr group_registers [register_group $name]
  }
  switch -glob $cell {
    sg13g2_buf_* { incr buffers }
    sg13g2_inv_* { incr inverters }
    sg13g2_tie* { incr ties }
  }
  if { $named($inst) eq "" } {
    lappend combinational $inst
  } else {
    dict incr unit_cells $named($inst)
    add unit_area $named($inst) $area
  }
}

# COMBINATIONAL CELLS BY UNIT
# A numbered cell is counted in the unit of the nearest register, SRAM, clock
# gate or pad that it drives, found by walking back from every named cell one
# logic level at a time. Where sinks of several units are equally near, the
# unit with most of them takes the cell, and the cell is counted as shared.
# The same walk forward, to the nearest cell that drives it, tells how many
# cells lie between units.
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend net_drivers($net) [$iterm getInst]
    } elseif { [$iterm getIoType] eq "INPUT" } {
      lappend net_sinks($net) [$iterm getInst]
    }
  }
}

proc neighbours { inst pin_type net_map } {
  upvar #0 $net_map nets
  set result {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] ne $pin_type } {
      continue
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && [info exists nets($net)] } {
      lappend result {*}$nets($net)
    }
  }
  return $result
}

proc nearest_unit { result_name pin_type net_map } {
  global block named
  upvar $result_name reached
  set front {}
  foreach inst [$block getInsts] {
    if { $named($inst) ne "" } {
      set reached($inst) $named($inst)
      lappend front $inst
    }
  }
  set shared 0
  while { [llength $front] > 0 } {
    set votes [dict create]
    foreach inst $front {
      foreach next [neighbours $inst $pin_type $net_map] {
        if { ![info exists reached($next)] } {
          dict lappend votes $next $reached($inst)
        }
      }
    }
    set front {}
    dict for {next units} $votes {
      set tally [dict create]
      foreach unit $units {
        dict incr tally $unit
      }
      set reached($next) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $tally]] 0]
      if { [dict size $tally] > 1 } {
        incr shared
      }
      lappend front $next
    }
  }
  return $shared
}

set shared [nearest_unit reached INPUT net_drivers]
nearest_unit source_unit OUTPUT net_sinks
# The kit has no flop with a load enable, so a register that keeps its value
# reads its own output back through a select in front of its D pin. Such a
# loop is counted where it closes within two cell levels.
proc reads_net { inst net } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] eq $net } {
      return 1
    }
  }
  return 0
}

set held_registers 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_dfr* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set held 0
  foreach first [neighbours $inst INPUT net_drivers] {
    if { [reads_net $first $output] } {
      set held 1
    }
    foreach second [neighbours $first INPUT net_drivers] {
      if { [reads_net $second $output] } {
        set held 1
      }
    }
  }
  incr held_registers $held
}

set unreached 0
set same_source 0
set source_cells [dict create]
dict for {unit cells} $unit_cells {
  dict set source_cells $unit $cells
}
foreach inst $combinational {
  if { [info exists reached($inst)] } {
    set unit $reached($inst)
    dict incr unit_cells $unit
    add unit_area $unit $cell_area($inst)
    set source $unit
    if { [info exists source_unit($inst)] } {
      set source $source_unit($inst)
    }
    dict incr source_cells $source
    if { $source eq $unit } {
      incr same_source
    }
  } else {
    incr unreached
  }
}

# REPORT
puts "netlist $netlist"
puts [format "standard cells %d, %.0f um2" $standard_cells $standard_area]
puts [format "registers %d, %.0f um2 (%.1f %% of cell area)" $register_count $register_area [expr { 100.0 * $register_area / $standard_area }]]
puts [format "buffers %d, inverters %d, ties %d" $buffers $inverters $ties]
puts [format "registers that read their own output within two cell levels %d" $held_registers]
puts [format "combinational cells %d, with sinks of several units equally near %d, reaching no named cell %d" \
  [llength $combinational] $shared $unreached]
puts [format "combinational cells whose nearest source is of the same unit %d (%.1f %%)" \
  $same_source [expr { 100.0 * $same_source / [llength $combinational] }]]
puts ""
puts "cells by sink: registers and named cells, and combinational cells by their nearest sink"
puts "by source: the same with combinational cells by their nearest source"
puts [format "%-24s %8s %10s %12s %10s" unit cells registers "area um2" "by source"]
set total_cells 0
foreach unit [lsort [dict keys $unit_cells]] {
  set cells [dict get $unit_cells $unit]
  incr total_cells $cells
  set registers [expr { [dict exists $unit_registers $unit] ? [dict get $unit_registers $unit] : 0 }]
  puts [format "%-24s %8d %10d %12.0f %10d" $unit $cells $registers [dict get $unit_area $unit] [dict get $source_cells $unit]]
}
puts [format "%-24s %8d %10d %12.0f %10d" total $total_cells $register_count $standard_area [expr [join [dict values $source_cells] +]]]
puts ""
puts [format "%-44s %10s" "register group" registers]
set total_registers 0
foreach entry $register_groups {
  set group [lindex $entry 0]
  set count [expr { [dict exists $group_registers $group] ? [dict get $group_registers $group] : 0 }]
  incr total_registers $count
  puts [format "%-44s %10d" $group $count]
}
if { [dict exists $group_registers "other registers"] } {
  set count [dict get $group_registers "other registers"]
  incr total_registers $count
  puts [format "%-44s %10d" "other registers" $count]
}
puts [format "%-44s %10d" total $total_registers]

if { $total_cells != $standard_cells || $total_registers != $register_count || $unreached > 0 } {
  puts "FAIL  the tables do not add up to the netlist"
  exit 1
}
