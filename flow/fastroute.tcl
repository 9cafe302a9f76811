set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry the cell pins, so they get the most room kept free.
# With 0.65 and 0.5 the global router reported 4,400 tracks over, spread over
# the logic band, while the detailed router routed the same layout clean in
# seconds.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# BAND EDGES
# Where the middle passages and edge channels open into the logic band, the
# buses from the outer rows turn east and west on Metal3. r31 ended global
# routing one track over the Metal3 derate on two such edges, with real
# tracks free and detailed routing clean there, as on every layout since r25.
# From 10 um outside to 70 um inside the band's north and south edges Metal3
# keeps 20% of its tracks for pins instead of 35%. The router's region
# adjustments reduce the layer's adjusted capacity further, so the layer is
# set to 0.20 and every other region is reduced to the 65% that 0.35 gives. A
# region reduces every gcell that it touches, so the regions end 10 um clear
# of the strips.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set band_bottom ""
set band_top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] > $core_middle } {
    if { $band_top eq "" || [$box yMin] < $band_top } {
      set band_top [$box yMin]
    }
  } elseif { $band_bottom eq "" || [$box yMax] > $band_bottom } {
    set band_bottom [$box yMax]
  }
}
if { $band_bottom ne "" && $band_top ne "" } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set depth [expr { 60 * $dbu }]
  set base_capacity [expr { 1.0 - 0.35 }]
  set edge_capacity [expr { 1.0 - 0.20 }]
  set_global_routing_layer_adjustment Metal3 0.20
  set margin [expr { 10 * $dbu }]
  foreach { y_low y_high } [list [$die yMin] [expr { $band_bottom - $margin }] \
                               [expr { $band_bottom + $depth + $margin }] [expr { $band_top - $depth - $margin }] \
                               [expr { $band_top + $margin }] [$die yMax]] {
    set_global_routing_region_adjustment \
      [list [expr { [$die xMin] / double($dbu) }] [expr { $y_low / double($dbu) }] \
            [expr { [$die xMax] / double($dbu) }] [expr { $y_high / double($dbu) }]] \
      -layer Metal3 -adjustment [expr { 1.0 - $base_capacity / $edge_capacity }]
  }
}
