# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring fills the 40 um between the pads' inner edge and the core: two
# 15 um lines 5 um apart, 2 um outside the core, which leaves 3 um to the
# pads. Every TopMetal2 line wider than 5 um keeps 5 um from its neighbours,
# so the kit's TM2.bR spacing for wide parallel lines holds (the 9.0 um
# straps leave 6 um between VDD and VSS). The ring reaches the supply pads
# only through the joins drawn below, not through pads found by the grid
# generator.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 15.0 \
  -spacings 5.0 -core_offsets 2.0

# The TopMetal1 straps are 4.8 um wide, and the TopMetal2 straps carry the
# current in from the ring.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.8 -pitch 30.0 \
  -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 9.0 -pitch 30.0 \
  -offset 10.0 -extend_to_core_ring

# Each rail crossing carries a few microamperes, so two columns of cuts are
# enough. A stack as wide as the strap blocked about ten Metal2 and Metal4
# tracks under every strap, a third of the vertical tracks in the logic band,
# and global routing of r28 ended 34 tracks over at the strap columns.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run upright on Metal4: VDD! over the periphery at the
# pin edge, VDDARRAY! over the array and VSS! over the full height. Metal5
# straps cross them every 20 um, so each of the two VDD pins meets at least
# one VDD strap, and TopMetal1 joins the straps to the core grid.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# SUPPLY PAD JOINS
# Each VDD and VSS pad is joined to its own ring line by top-metal fingers
# that run straight across the gap from the pad's core-side supply pin. Pins
# and ring lines are read from the database, so the joins follow the pads
# wherever the pad ring puts them, whatever the gap.
#
# * A finger is 30 um wide, the widest top-metal line that the kit's slit
#   rules leave without slits, and the fingers of a pad are 5 um apart
#   (TM2.bR). Two fingers cover the 65 um TopMetal2 pin of a VDD pad.
# * A join runs on TopMetal2 unless it would cross the other net's ring line
#   on TopMetal2, as the VSS joins on the north and south sides would. Those
#   run on TopMetal1, under the VDD ring.
# * Where a finger meets the pin or the ring on the other top metal, a
#   TopVia2 array fills the overlap.
# * Within 2 um of the fingers (TM2.b) on their layer, grid straps are cut
#   back to the core edge and vias are removed, except those of the join's
#   own net that lie inside a finger or its ring line there, away from the
#   join's via arrays. A join that would meet the other net's ring line on
#   its own layer, as next to a core corner, stops the flow.
#
# The flow runs pdngen after reading this file, and the ring exists only from
# then on, so the hook after pdngen calls add_supply_joins. Until then pdngen
# reports the grid as cut off from the pads (PSM-9098).

# Rectangles as {x0 y0 x1 y1} in the die, or as {a0 c0 a1 c1} on one side,
# where a runs along the side and c runs in from the die edge.
proc rect_list { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc to_side { side rect } {
  set die [[ord::get_db_block] getDieArea]
  lassign $rect x0 y0 x1 y1
  switch $side {
    S { return [list $x0 [expr { $y0 - [$die yMin] }] $x1 [expr { $y1 - [$die yMin] }]] }
    N { return [list $x0 [expr { [$die yMax] - $y1 }] $x1 [expr { [$die yMax] - $y0 }]] }
    W { return [list $y0 [expr { $x0 - [$die xMin] }] $y1 [expr { $x1 - [$die xMin] }]] }
    E { return [list $y0 [expr { [$die xMax] - $x1 }] $y1 [expr { [$die xMax] - $x0 }]] }
  }
}

proc from_side { side rect } {
  set die [[ord::get_db_block] getDieArea]
  lassign $rect a0 c0 a1 c1
  switch $side {
    S { return [list $a0 [expr { [$die yMin] + $c0 }] $a1 [expr { [$die yMin] + $c1 }]] }
    N { return [list $a0 [expr { [$die yMax] - $c1 }] $a1 [expr { [$die yMax] - $c0 }]] }
    W { return [list [expr { [$die xMin] + $c0 }] $a0 [expr { [$die xMin] + $c1 }] $a1] }
    E { return [list [expr { [$die xMax] - $c1 }] $a0 [expr { [$die xMax] - $c0 }] $a1] }
  }
}

proc rect_overlap { first second } {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  set overlap [list [expr { max($a0, $c0) }] [expr { max($b0, $d0) }] \
    [expr { min($a1, $c1) }] [expr { min($b1, $d1) }]]
  lassign $overlap x0 y0 x1 y1
  return [expr { $x0 < $x1 && $y0 < $y1 ? $overlap : "" }]
}

proc rect_inside { inner outer } {
  lassign $inner a0 b0 a1 b1
  lassign $outer c0 d0 c1 d1
  return [expr { $a0 >= $c0 && $b0 >= $d0 && $a1 <= $c1 && $b1 <= $d1 }]
}

# The shapes of a special box on one layer, as die rectangles.
proc sbox_rects { sbox layer } {
  if { ![$sbox isVia] && [$sbox getTechLayer] eq $layer } {
    return [list [rect_list [$sbox getBox]]]
  }
  if { ![$sbox isVia] } {
    return {}
  }
  set via [$sbox getBlockVia]
  if { $via eq "NULL" } {
    set via [$sbox getTechVia]
  }
  lassign [$sbox getViaXY] x y
  set rects {}
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] eq $layer } {
      lappend rects [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $rects
}

proc add_supply_joins {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]
  set top_metal1 [$tech findLayer TopMetal1]
  set top_metal2 [$tech findLayer TopMetal2]
  set top_via2 [$tech findLayer TopVia2]
  set finger_width [expr { round(30.0 * $dbu) }]
  set finger_space [expr { round(5.0 * $dbu) }]
  set clearance [expr { round(2.0 * $dbu) }]
  set supplies [list [$block findNet VDD] [$block findNet VSS]]

  # TOPVIA2 ARRAYS
  # Cut size, pitch and enclosures come from the kit's generate rule.
  set via_rule ""
  foreach rule [$tech getViaGenerateRules] {
    for { set i 0 } { $i < [$rule getViaLayerRuleCount] } { incr i } {
      set layer_rule [$rule getViaLayerRule $i]
      set layer [$layer_rule getLayer]
      if { $layer eq $top_via2 } {
        set via_rule $rule
        set cut_size [[$layer_rule getRect] dx]
        set cut_pitch [lindex [$layer_rule getSpacing] 0]
      } elseif { [$layer_rule hasEnclosure] } {
        set rule_enclosure($layer) [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]
      }
    }
    if { $via_rule ne "" } {
      array set enclosure [array get rule_enclosure]
      break
    }
    array unset rule_enclosure
  }
  if { $via_rule eq "" } {
    utl::error FLW 143 "The technology has no generate rule for TopVia2."
  }
  set array_margin [expr { max($enclosure($top_metal1), $enclosure($top_metal2)) }]

  set core [$block getCoreArea]
  set joins 0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      sg13g2_IOPadVdd { set pin_name vdd }
      sg13g2_IOPadVss { set pin_name vss }
      default { continue }
    }
    set pad [$inst getName]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if { $net ni $supplies } {
      utl::error FLW 144 "Supply pad $pad is not on VDD or VSS."
    }

    # SIDE
    set box [$inst getBBox]
    if { [$box yMax] <= [$core yMin] } {
      set side S
    } elseif { [$box yMin] >= [$core yMax] } {
      set side N
    } elseif { [$box xMax] <= [$core xMin] } {
      set side W
    } elseif { [$box xMin] >= [$core xMax] } {
      set side E
    } else {
      utl::error FLW 145 "Supply pad $pad is not beside the core."
    }
    set pad_box [to_side $side [rect_list $box]]
    set core_edge [lindex [to_side $side [rect_list $core]] 1]

    # CORE-SIDE PINS
    # On each top metal, the pin shape in the core half of the pad that lies
    # nearest the core.
    set pad_middle [expr { ([lindex $pad_box 1] + [lindex $pad_box 3]) / 2 }]
    set pins [dict create]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { $layer ne $top_metal1 && $layer ne $top_metal2 } {
        continue
      }
      set pin [to_side $side [rect_list $rect]]
      if { [lindex $pin 1] < $pad_middle } {
        continue
      }
      if { ![dict exists $pins $layer] || [lindex $pin 3] > [lindex [dict get $pins $layer] 3] } {
        dict set pins $layer $pin
      }
    }

    # RING LINES
    # The line of each net that runs past the whole pad, between it and the
    # core.
    set own_ring ""
    set crossed {}
    foreach supply $supplies {
      foreach swire [$supply getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox isVia] || [$sbox getWireShapeType] ne "RING" } {
            continue
          }
          set ring [to_side $side [rect_list [$sbox getBox]]]
          if { [lindex $ring 1] < [lindex $pad_box 3] || [lindex $ring 3] > $core_edge
               || [lindex $ring 0] > [lindex $pad_box 0] || [lindex $ring 2] < [lindex $pad_box 2] } {
            continue
          }
          if { $supply eq $net } {
            set own_ring [list [$sbox getTechLayer] $ring]
          } else {
            lappend crossed [list [$sbox getTechLayer] $ring]
          }
        }
      }
    }
    if { $own_ring eq "" } {
      utl::error FLW 146 "No [$net getName] ring line runs between pad $pad and the core."
    }
    lassign $own_ring ring_layer ring

    # JOIN LAYER
    set join_layer $top_metal2
    foreach other $crossed {
      lassign $other layer other_ring
      if { $layer eq $top_metal2 && [lindex $other_ring 3] <= [lindex $ring 1] } {
        set join_layer $top_metal1
      }
    }
    set pin_layer $join_layer
    if { ![dict exists $pins $pin_layer] } {
      set pin_layer [expr { $join_layer eq $top_metal2 ? $top_metal1 : $top_metal2 }]
    }
    if { ![dict exists $pins $pin_layer] } {
      utl::error FLW 147 "Supply pad $pad has no core-side pin on the top metals."
    }
    set pin [dict get $pins $pin_layer]

    # FINGERS
    set start [expr { max([lindex $pin 0], [lindex $pad_box 0]) }]
    set span [expr { min([lindex $pin 2], [lindex $pad_box 2]) - $start }]
    set count [expr { max(1, ($span + $finger_space) / ($finger_width + $finger_space)) }]
    set width [expr { min($finger_width, $span) }]
    set first [expr { $start + ($span - $count * $width - ($count - 1) * $finger_space) / 2 }]
    set fingers {}
    set arrays {}
    for { set i 0 } { $i < $count } { incr i } {
      set a0 [expr { $first + $i * ($width + $finger_space) }]
      set finger [list $a0 [lindex $pin 1] [expr { $a0 + $width }] [lindex $ring 3]]
      lappend fingers $finger
      if { $ring_layer ne $join_layer } {
        lappend arrays [rect_overlap $finger $ring]
      }
      if { $pin_layer ne $join_layer } {
        lappend arrays [rect_overlap $finger $pin]
      }
    }

    # CLEARING
    set keep_out [list [expr { [lindex $fingers 0 0] - $clearance }] [lindex $pin 1] \
      [expr { [lindex $fingers end 2] + $clearance }] [expr { [lindex $ring 3] + $clearance }]]
    set own_zones $fingers
    if { $ring_layer eq $join_layer } {
      lappend own_zones $ring
    }
    set removed {}
    set shortened {}
    foreach supply $supplies {
      foreach swire [$supply getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox getWireShapeType] eq "RING" } {
            if { $supply ne $net && ![$sbox isVia] && [$sbox getTechLayer] eq $join_layer
                 && [rect_overlap [to_side $side [rect_list [$sbox getBox]]] $keep_out] ne "" } {
              utl::error FLW 159 "The join of pad $pad would meet the [$supply getName] ring on [$join_layer getName]."
            }
            continue
          }
          set touching {}
          foreach rect [sbox_rects $sbox $join_layer] {
            set part [to_side $side $rect]
            if { [rect_overlap $part $keep_out] ne "" } {
              lappend touching $part
            }
          }
          if { [llength $touching] == 0 } {
            continue
          }
          set kept [expr { $supply eq $net }]
          foreach part $touching {
            set inside 0
            foreach zone $own_zones {
              set inside [expr { $inside || [rect_inside [rect_overlap $part $keep_out] $zone] }]
            }
            foreach area $arrays {
              if { [$sbox isVia] && [rect_overlap $part $area] ne "" } {
                set inside 0
              }
            }
            set kept [expr { $kept && $inside }]
          }
          if { $kept } {
            continue
          }
          lappend removed $sbox
          if { [$sbox isVia] } {
            continue
          }

          # A strap keeps its part on the core side of the keep-out.
          set strap [lindex $touching 0]
          if { [lindex $strap 1] < [lindex $keep_out 1] } {
            utl::error FLW 148 "A [$supply getName] shape reaches past pad $pad: [from_side $side $strap]."
          }
          if { [lindex $strap 3] > [lindex $keep_out 3] } {
            lappend shortened [list $swire [$sbox getTechLayer] [$sbox getWireShapeType] \
              [from_side $side [lreplace $strap 1 1 [lindex $keep_out 3]]]]
          }
        }
      }
    }
    foreach sbox $removed {
      odb::dbSBox_destroy $sbox
    }
    foreach strap $shortened {
      lassign $strap swire layer type rect
      odb::dbSBox_create $swire $layer {*}$rect $type
    }

    # DRAWING
    set swire [odb::dbSWire_create $net ROUTED]
    foreach finger $fingers {
      odb::dbSBox_create $swire $join_layer {*}[from_side $side $finger] STRIPE
    }
    set cuts 0
    foreach area $arrays {
      lassign [from_side $side $area] x0 y0 x1 y1
      set columns [expr { ($x1 - $x0 - 2 * $array_margin - $cut_size) / $cut_pitch + 1 }]
      set rows [expr { ($y1 - $y0 - 2 * $array_margin - $cut_size) / $cut_pitch + 1 }]
      if { $columns < 1 || $rows < 1 } {
        utl::error FLW 149 "A via array at pad $pad has no room for a cut."
      }
      set via_name "supply_join_${columns}x${rows}"
      set via [$block findVia $via_name]
      if { $via eq "NULL" } {
        set via [odb::dbVia_create $block $via_name]
        set params [odb::dbViaParams]
        $params setBottomLayer $top_metal1
        $params setCutLayer $top_via2
        $params setTopLayer $top_metal2
        $params setXCutSize $cut_size
        $params setYCutSize $cut_size
        $params setXCutSpacing [expr { $cut_pitch - $cut_size }]
        $params setYCutSpacing [expr { $cut_pitch - $cut_size }]
        $params setXBottomEnclosure $enclosure($top_metal1)
        $params setYBottomEnclosure $enclosure($top_metal1)
        $params setXTopEnclosure $enclosure($top_metal2)
        $params setYTopEnclosure $enclosure($top_metal2)
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $via setViaGenerateRule $via_rule
        $via setViaParams $params
      }
      odb::dbSBox_create $swire $via [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] STRIPE
      incr cuts [expr { $columns * $rows }]
    }
    utl::info FLW 158 [format "%s joins %s on side %s: %d fingers of %.1f um on %s, %.1f um long, %d TopVia2 cuts, %d grid shapes cleared." \
      $pad [$net getName] $side [llength $fingers] [expr { double($width) / $dbu }] [$join_layer getName] \
      [expr { double([lindex $ring 3] - [lindex $pin 1]) / $dbu }] $cuts [llength $removed]]
    incr joins
  }
  return $joins
}
