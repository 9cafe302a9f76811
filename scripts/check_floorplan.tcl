set root [file normalize [file join [file dirname [info script]] ..]]
set def_file [expr { [info exists ::env(DEF)] ? $::env(DEF) : "$root/build/flow/def/placed.def" }]
set config_file [expr { [info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$root/flow/config.mk" }]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/sg13g2_io.lef
read_lef $platform/bondpad_70x70.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result { ok name detail } {
  global failures
  if { $ok } {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

# FLOW SETTINGS
set config {}
set in [open $config_file]
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set config $name $value
  }
}
close $in

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
result [expr { [$die dx] == [$die dy] }] "die square" \
  [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] || [$master isFiller] || [$master getType] eq "COVER" } {
    continue
  }
  set used_area [expr { $used_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { 100.0 * $used_area / $core_area }]
result [expr { abs($utilization - 52.0) <= 4.0 }] "core utilization" \
  [format "%.1f %% of %.0f um2 (target 52 %% within 4 points)" $utilization $core_area]

# PADS
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pads $inst
  }
}
result [expr { [llength $pads] == 72 }] "pad count" "[llength $pads] pads"

proc side_of { inst } {
  global die_x die_y
  set box [$inst getBBox]
  set cx [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }]
  set cy [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]
  set distances [list west $cx east [expr { $die_x - $cx }] south $cy north [expr { $die_y - $cy }]]
  set best ""
  foreach { side distance } $distances {
    if { $best eq "" || $distance < $best_distance } {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

# A pad is named by its port, or by its supply kind.
proc pad_label { inst } {
  set master [[$inst getMaster] getName]
  switch $master {
    sg13g2_IOPadVdd { return VDD }
    sg13g2_IOPadVss { return VSS }
    sg13g2_IOPadIOVdd { return IOVDD }
    sg13g2_IOPadIOVss { return IOVSS }
  }
  set net [[$inst findITerm pad] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] == 0 } {
    return ?
  }
  return [[lindex [$net getBTerms] 0] getName]
}

foreach side {west east south north} {
  set on_side($side) {}
}
foreach pad $pads {
  set box [$pad getBBox]
  set position [expr { [side_of $pad] in {west east} ? [$box yMin] : [$box xMin] }]
  lappend on_side([side_of $pad]) [list $position [pad_label $pad] $pad]
}
foreach side {west east south north} {
  set on_side($side) [lsort -integer -index 0 $on_side($side)]
  set labels($side) [lmap entry $on_side($side) { lindex $entry 1 }]
}

set expected_signals {
  west {^(rx_clk|rx_data\[\d+\]|rx_valid|rx_last|rx_ready)$}
  east {^(tx_clk|tx_data\[\d+\]|tx_valid|tx_last|tx_ready)$}
  south {^(core_clk|core_rst_n|link_rst_n|ring_rst_n|ring_clk|ring_in\[\d\]|ring_out\[\d\]|test_mode|scan_en|mbist_mode)$}
  north {^$}
}
set expected_supplies {
  west {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  east {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  south {VDD 2 VSS 2 IOVDD 1 IOVSS 1}
  north {VDD 2 VSS 2 IOVDD 1 IOVSS 1}
}
set expected_count {west 24 east 24 south 18 north 6}
foreach side {west east south north} {
  set wrong {}
  set counts {VDD 0 VSS 0 IOVDD 0 IOVSS 0}
  foreach label $labels($side) {
    if { [dict exists $counts $label] } {
      dict incr counts $label
    } elseif { ![regexp [dict get $expected_signals $side] $label] } {
      lappend wrong $label
    }
  }
  set ok [expr { [llength $wrong] == 0 && [llength $labels($side)] == [dict get $expected_count $side] }]
  foreach { kind count } [dict get $expected_supplies $side] {
    if { [dict get $counts $kind] != $count } {
      set ok 0
    }
  }
  result $ok "pads on $side side" "[llength $labels($side)] pads, supplies $counts, misplaced: $wrong"
}

result [expr { [lindex $labels(south) 0] eq "core_clk" }] "core_clk at southwest" \
  "first south pad is [lindex $labels(south) 0]"

foreach { side first second } {west rx_clk rx_ready east tx_clk tx_ready} {
  set gap [expr { abs([lsearch $labels($side) $first] - [lsearch $labels($side) $second]) }]
  result [expr { $gap == 1 }] "$first beside $second" "$gap places apart"
}

# Supply pads never abut: an I/O filler stands between them.
set abutting {}
foreach side {west east south north} {
  set previous ""
  foreach entry $on_side($side) {
    set pad [lindex $entry 2]
    if { $previous ne "" && [pad_label $pad] in {VDD VSS IOVDD IOVSS}
         && [pad_label $previous] in {VDD VSS IOVDD IOVSS} } {
      set a [$previous getBBox]
      set b [$pad getBBox]
      set gap [expr { $side in {west east} ? [$b yMin] - [$a yMax] : [$b xMin] - [$a xMax] }]
      if { $gap <= 0 } {
        lappend abutting "[$previous getName]/[$pad getName]"
      }
    }
    set previous $pad
  }
}
result [expr { [llength $abutting] == 0 }] "supply pads apart" "abutting: $abutting"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
result [expr { [llength $macros] == 14 }] "SRAM count" "[llength $macros] SRAMs"

set mid_y [expr { ([um [$core yMin]] + [um [$core yMax]]) / 2.0 }]
set wrong_orient {}
set wrong_pins {}
foreach macro $macros {
  set box [$macro getBBox]
  set north [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 > $mid_y }]
  set expected [expr { $north ? "R0" : "MX" }]
  if { [$macro getOrient] ne $expected } {
    lappend wrong_orient "[$macro getName]:[$macro getOrient]"
  }
  # The signal pins must lie on the edge that faces the logic band.
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$macro getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr { $pin_y + [um [$pin_box yMin]] }]
    incr pin_count
  }
  set pin_y [expr { $pin_y / $pin_count }]
  set to_bottom [expr { $pin_y - [um [$box yMin]] }]
  set to_top [expr { [um [$box yMax]] - $pin_y }]
  if { ($north && $to_bottom > 1.0) || (!$north && $to_top > 1.0) } {
    lappend wrong_pins [$macro getName]
  }
}
result [expr { [llength $wrong_orient] == 0 }] "SRAM orientation" "north R0, south MX; wrong: $wrong_orient"
result [expr { [llength $wrong_pins] == 0 }] "SRAM pins face the band" "wrong: $wrong_pins"

# Rows of SRAMs, and the channels between them.
set row_edges {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend row_edges [list [um [$box yMin]] [um [$box yMax]]]
}
set row_edges [lsort -unique -real -index 0 $row_edges]
set channels {}
for { set i 1 } { $i < [llength $row_edges] } { incr i } {
  lappend channels [format %.2f [expr { [lindex $row_edges $i 0] - [lindex $row_edges [expr { $i - 1 }] 1] }]]
}
set narrow {}
foreach channel $channels {
  if { $channel < 100.0 } {
    lappend narrow $channel
  }
}
result [expr { [llength $row_edges] == 6 && [llength $narrow] == 0 }] "six rows, channels" \
  "[llength $row_edges] rows, gaps $channels um (at least 100)"

# Each 512x64 stands one edge channel in from the west or east core edge.
set edge_channel [expr { round(40.32 * $dbu) }]
set off_channel {}
foreach macro $macros {
  set box [$macro getBBox]
  set width [um [$box getDX]]
  if { $width < 500 } {
    continue
  }
  if { [$box xMin] - [$core xMin] != $edge_channel && [$core xMax] - [$box xMax] != $edge_channel } {
    lappend off_channel [$macro getName]
  }
}
result [expr { [llength $off_channel] == 0 }] "512x64 beside the edge channels" "not 40.32 um from an edge: $off_channel"

# KEEP-OUTS
# No standard cell within 5 um of an SRAM.
set halo [expr { round(4.99 * $dbu) }]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if { [$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo
         && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo } {
      incr intruders
      break
    }
  }
}
result [expr { $intruders == 0 }] "SRAM keep-outs" "$intruders cells within 5 um of an SRAM"

# ROUTING LAYERS
set low [dict get $config MIN_ROUTING_LAYER]
set high [dict get $config MAX_ROUTING_LAYER]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
result [expr { $low in $allowed && $high eq "Metal5" }] "signal layers" "$low to $high"

set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    set layer [[$shape getTechLayer] getName]
    if { [string match Top* $layer] } {
      incr high_wires
    }
  }
}
result [expr { $high_wires == 0 }] "no signals on TopMetal" "$high_wires shapes"

# POWER GRID
proc supply_rects { block layer_name } {
  set rects {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name } {
          continue
        }
        lappend rects [list $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $rects
}

foreach layer {Metal5 TopMetal1 TopMetal2} {
  set shapes($layer) [llength [supply_rects $block $layer]]
}
result [expr { $shapes(Metal5) > 0 && $shapes(TopMetal1) > 0 && $shapes(TopMetal2) > 0 }] \
  "grid layers" "Metal5 $shapes(Metal5), TopMetal1 $shapes(TopMetal1), TopMetal2 $shapes(TopMetal2) supply shapes"

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr { [llength $unconnected] == 0 }] "supply pins connected" \
  "[llength $unconnected] open: [lrange $unconnected 0 4]"

# TopMetal2 lines wider than 5 um keep 5 um from a parallel line that runs
# beside them for over 50 um (TM2.bR).
set wide [expr { 5.0 * $dbu }]
set near [expr { 5.0 * $dbu }]
set long [expr { 50.0 * $dbu }]
set tm2 [supply_rects $block TopMetal2]
set close_pairs 0
set example ""
for { set i 0 } { $i < [llength $tm2] } { incr i } {
  lassign [lindex $tm2 $i] net_a ax0 ay0 ax1 ay1
  for { set j [expr { $i + 1 }] } { $j < [llength $tm2] } { incr j } {
    lassign [lindex $tm2 $j] net_b bx0 by0 bx1 by1
    set width_a [expr { min($ax1 - $ax0, $ay1 - $ay0) }]
    set width_b [expr { min($bx1 - $bx0, $by1 - $by0) }]
    if { $width_a <= $wide && $width_b <= $wide } {
      continue
    }
    set gap_x [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
    set gap_y [expr { max($by0 - $ay1, $ay0 - $by1) }]
    # Side by side in y with a run along x, or in x with a run along y.
    set run_x [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
    set run_y [expr { min($ay1, $by1) - max($ay0, $by0) }]
    if { ($gap_y > 0 && $gap_y < $near && $run_x > $long)
         || ($gap_x > 0 && $gap_x < $near && $run_y > $long) } {
      incr close_pairs
      if { $example eq "" } {
        set example [format "%s at (%.1f %.1f) and %s at (%.1f %.1f)" $net_a [um $ax0] [um $ay0] $net_b [um $bx0] [um $by0]]
      }
    }
  }
}
result [expr { $close_pairs == 0 }] "TopMetal2 wide spacing" "$close_pairs pairs closer than 5 um $example"

# SCAN
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_dfrbp* $master] && ![string match *u_test_clocks* [$inst getName]] } {
    lappend plain_flops [$inst getName]
  }
  if { [string match sg13g2_sdf* $master] } {
    incr scan_flops
  }
}
result [expr { [llength $plain_flops] == 0 && $scan_flops > 0 }] "scan flops" \
  "$scan_flops scan flops, [llength $plain_flops] plain flops outside the test clocks"

# Each scan enable pin reaches its group's scan_en_grp through buffers and
# an even number of inverters.
proc enable_root { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [regexp {scan_en_grp\\?\[([0-3])\\?\]$} [$net getName] -> group] } {
      return [expr { $inverted ? "inverted" : "group$group" }]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return "undriven"
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match sg13g2_buf_* $master] } {
      return "other"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "other"
}

set enables {}
set root_of_net {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm SCE] getNet]
    if { $net eq "NULL" } {
      dict incr enables none
      continue
    }
    if { ![dict exists $root_of_net [$net getName]] } {
      dict set root_of_net [$net getName] [enable_root $net]
    }
    dict incr enables [dict get $root_of_net [$net getName]]
  }
}
set grouped [expr { [dict size $enables] == 4 }]
foreach root [dict keys $enables] {
  if { ![string match group* $root] } {
    set grouped 0
  }
}
result $grouped "scan enables by group" [join [lmap { root count } [lsort -stride 2 $enables] { list $root $count }] ", "]

puts ""
if { $failures > 0 } {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"
