set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Hooks run inside a procedure, so values that the procedures below read are
# global.
set ::core_lx [expr { [$core xMin] / double($dbu) }]
set ::core_ux [expr { [$core xMax] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# STRIPS
# Three rows of SRAMs stand against the north core edge and three against the
# south edge, listed from the core edge inwards. In each row the 512x64 pair
# sits flush with the west and east core edges; a packet buffer takes the
# middle of each inner row. North rows face their pins south (R0) and south
# rows face them north (MX), so every row opens onto the channel inside it.
set north_rows {
  {u_ctx_hash0 u_ctx_hash1 {}}
  {u_ctx_hash2 u_ctx_hash3 {}}
  {u_ctx_hash4 u_ctx_tag u_pkt_buf0}
}
set south_rows {
  {u_ctx_key0 u_ctx_key1 {}}
  {u_ctx_salt0 u_ctx_salt1 {}}
  {u_ctx_seq0 u_ctx_seq1 u_pkt_buf1}
}

# A channel of 40 um runs between each side's strips and the core edge. With
# the strips flush with the edge, the only way north and south past them
# other than the middle channel was the 40 um gap outside the core, and r23
# ended global routing 1,360 tracks over there, on the buses of the outer
# rows and their repair buffers. Cells stay out of the edge channel beside
# the strips, so all its tracks serve the buses.
set ::edge_channel 40.32

# Each channel carries the buses of the row behind it, about 150 nets for
# each macro on Metal3 and Metal5, beside a column of read registers at the
# pins: at least 100 um.
set channel 100.0

# Macros snap to the placement site so that pins and rows stay on the grid.
set ::site_x 0.48
set site_y 3.78

proc macro_of { block wrapper } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK"
         && [regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 111 "Expected one SRAM in $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

proc snap { value step origin {direction nearest} } {
  set steps [expr { ($value - $origin) / $step }]
  switch $direction {
    down { set steps [expr { floor($steps) }] }
    up { set steps [expr { ceil($steps) }] }
    default { set steps [expr { round($steps) }] }
  }
  return [expr { $origin + $steps * $step }]
}

proc place_fixed { name x y orient } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc place_row { block row y orient } {
  lassign $row west east middle
  set west_inst [macro_of $block $west]
  set east_inst [macro_of $block $east]
  set dbu [$block getDbUnitsPerMicron]
  set east_width [expr { [[$east_inst getMaster] getWidth] / double($dbu) }]
  place_fixed [$west_inst getName] [expr { $::core_lx + $::edge_channel }] $y $orient
  place_fixed [$east_inst getName] [expr { $::core_ux - $::edge_channel - $east_width }] $y $orient
  if { $middle ne "" } {
    set middle_inst [macro_of $block $middle]
    set width [expr { [[$middle_inst getMaster] getWidth] / double($dbu) }]
    set x [snap [expr { ($::core_lx + $::core_ux - $width) / 2.0 }] $::site_x $::core_lx]
    place_fixed [$middle_inst getName] $x $y $orient
  }
}

set height [expr { [[[macro_of $block u_ctx_key0] getMaster] getHeight] / double($dbu) }]

# NORTH ROWS
set y [expr { $core_uy - $height }]
set north_extents {}
foreach row $north_rows {
  place_row $block $row $y R0
  lappend north_extents [list $y [expr { $y + $height }]]
  set band_top $y
  set y [snap [expr { $y - $channel - $height }] $site_y $core_ly down]
}

# SOUTH ROWS
set y $core_ly
set south_extents {}
foreach row $south_rows {
  place_row $block $row $y MX
  lappend south_extents [list $y [expr { $y + $height }]]
  set band_bottom [expr { $y + $height }]
  set y [snap [expr { $y + $height + $channel }] $site_y $core_ly up]
}

# CHANNEL BLOCKAGES
# Outside the inner rows the middle channel is the only way from the outer
# strips to the logic band, so its cells are held to a quarter of the area.
# Without this the placer fills it with the SHA-1 and AES datapaths, and the
# buses of the outer strips find no tracks past the packet buffers.
set west_edge [expr { $::core_lx + $::edge_channel + [[[macro_of $block u_ctx_key0] getMaster] getWidth] / double($dbu) }]
set east_edge [expr { $::core_ux - $::edge_channel - [[[macro_of $block u_ctx_key1] getMaster] getWidth] / double($dbu) }]
create_blockage -region [list $west_edge $band_top $east_edge $core_uy] -max_density 25
create_blockage -region [list $west_edge $core_ly $east_edge $band_bottom] -max_density 25

# CHANNEL MOUTHS
# Where a channel between two rows opens into the middle channel, its buses
# turn north or south. The last 80 um of the channel on each side is kept
# free of cells, so the read registers at the pins leave those tracks to the
# turning buses. Global routing overflowed at these mouths without it.
set mouth 80.0
foreach extents [list $north_extents $south_extents] {
  set extents [lsort -real -index 0 $extents]
  for { set i 0 } { $i < [llength $extents] - 1 } { incr i } {
    set low [lindex $extents $i 1]
    set high [lindex $extents [expr { $i + 1 }] 0]
    create_blockage -region [list [expr { $west_edge - $mouth }] $low $west_edge $high] -soft
    create_blockage -region [list $east_edge $low [expr { $east_edge + $mouth }] $high] -soft
  }
}

# EDGE CHANNELS
# Beside the strips the edge channels carry buses only. Where a channel
# between two rows opens into an edge channel, its last 80 um is kept free
# too, as at the middle channel.
foreach side_box [list [list $::core_lx [expr { $::core_lx + $::edge_channel }]] \
                       [list [expr { $::core_ux - $::edge_channel }] $::core_ux]] {
  lassign $side_box x_low x_high
  create_blockage -region [list $x_low $core_ly $x_high $band_bottom]
  create_blockage -region [list $x_low $band_top $x_high $core_uy]
}
foreach extents [list $north_extents $south_extents] {
  set extents [lsort -real -index 0 $extents]
  for { set i 0 } { $i < [llength $extents] - 1 } { incr i } {
    set low [lindex $extents $i 1]
    set high [lindex $extents [expr { $i + 1 }] 0]
    set west_outer [expr { $::core_lx + $::edge_channel }]
    set east_outer [expr { $::core_ux - $::edge_channel }]
    create_blockage -region [list $west_outer $low [expr { $west_outer + $mouth }] $high] -soft
    create_blockage -region [list [expr { $east_outer - $mouth }] $low $east_outer $high] -soft
  }
}

utl::info FLW 112 [format "Logic band from %.2f to %.2f um, %.2f um high." \
  $band_bottom $band_top [expr { $band_top - $band_bottom }]]

# LEGALITY
# Every SRAM is fixed, inside the core, on the manufacturing grid and clear of
# the others.
set grid [expr { round(0.005 * $dbu) }]
set placed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    utl::error FLW 113 "SRAM $name has no place in the strips."
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 114 "SRAM $name lies outside the core."
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    utl::error FLW 115 "SRAM $name is off the manufacturing grid."
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 116 "SRAMs $name and [$other getName] overlap."
    }
  }
  lappend placed $inst
}
