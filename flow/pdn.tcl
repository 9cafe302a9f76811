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
# straps leave 6 um between VDD and VSS).
define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 15.0 \
  -spacings 5.0 -core_offsets 2.0 -connect_to_pads

# The TopMetal1 straps keep their 4.8 um, because the via stacks down to the
# rails are as wide as they are and block Metal2 to Metal5 beneath them. The
# TopMetal2 straps carry the current in from the ring instead.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.8 -pitch 30.0 \
  -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 9.0 -pitch 30.0 \
  -offset 10.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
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
