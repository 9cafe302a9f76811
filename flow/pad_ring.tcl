set block [ord::get_db_block]

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
# The ring starts 140 um in from the die edge: 70 um bond pad and 70 um
# seal-ring offset.
set pad_offset 140
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $pad_offset

# PAD LOOKUP
# A signal pad is the pad cell on its port's net. Supply pads are taken in
# name order from one pool for each kind, since all of a kind share a net.
proc pad_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 101 "Port $port is missing."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 102 "Port $port has no pad."
}

foreach {kind master} {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
} {
  set supply_pool($kind) {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend supply_pool($kind) [$inst getName]
    }
  }
  set supply_pool($kind) [lsort -dictionary $supply_pool($kind)]
}

proc bus_bits { name first last } {
  set step [expr { $first <= $last ? 1 : -1 }]
  set bits {}
  for { set i $first } { $i != $last + $step } { incr i $step } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# SIDE ORDER
# West and east run from south to north, south and north from west to east.
# The clock and ready pads of each link sit together in the middle of their
# side, between the side's supply pads. core_clk is the first south pad, next
# to the southwest corner.
set side_order [list \
  IO_WEST [concat [bus_bits rx_data 0 7] rx_valid rx_last VSS IOVSS \
             rx_clk rx_ready IOVDD VDD [bus_bits rx_data 8 15]] \
  IO_EAST [concat [bus_bits tx_data 0 7] tx_valid tx_last VSS IOVSS \
             tx_clk tx_ready IOVDD VDD [bus_bits tx_data 8 15]] \
  IO_SOUTH [list core_clk core_rst_n link_rst_n ring_rst_n VDD VSS ring_clk \
             {ring_in[0]} {ring_in[1]} {ring_out[0]} {ring_out[1]} IOVSS IOVDD \
             test_mode scan_en mbist_mode VSS VDD] \
  IO_NORTH [list VDD VSS IOVDD IOVSS VDD VSS]]

# PADS
foreach {row entries} $side_order {
  set pads {}
  foreach entry $entries {
    if { [info exists supply_pool($entry)] } {
      if { [llength $supply_pool($entry)] == 0 } {
        utl::error FLW 103 "No $entry pad is left for $row."
      }
      set supply_pool($entry) [lassign $supply_pool($entry) pad]
      lappend pads $pad
    } else {
      lappend pads [pad_of_port $block $entry]
    }
  }
  place_pads -row $row $pads
}

foreach kind [array names supply_pool] {
  if { [llength $supply_pool($kind)] > 0 } {
    utl::error FLW 104 "$kind pads left without a side: $supply_pool($kind)"
  }
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 \
    sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
set io_pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend io_pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $io_pads

# PORT PINS
# Each port gets one pin, on the Metal5 shape of its I/O cell's pad pin. The
# pin on the bond pad would sit on TopMetal2, above the signal layers, and a
# second pin stops the router's checker (DRT-0302).
set pin_layer [[$block getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set pad_iterm ""
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      set pad_iterm $iterm
    }
  }
  if { $pad_iterm eq "" } {
    utl::error FLW 105 "Port [$bterm getName] has no I/O cell."
  }
  set shape ""
  foreach mpin [[$pad_iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq $pin_layer } {
        set shape $box
      }
    }
  }
  if { $shape eq "" } {
    utl::error FLW 106 "The pad pin of [[$pad_iterm getInst] getName] has no Metal5 shape."
  }
  set transform [[$pad_iterm getInst] getTransform]
  set rect [odb::Rect]
  $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  $transform apply $rect
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
}
remove_io_rows
