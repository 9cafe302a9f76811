export DESIGN_NAME = tevel_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# SRAM VIEWS
# The kit's own views: the platform folder lacks the 512x32 macro, and its
# 512x64 slow Liberty gives one capacitance limit in the wrong unit.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Placement and repair time the slow corner until the clock tree stage.
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads are never used as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
# The core is sized for 52% utilization, the floor for die cost, from the
# measured cell area. Release 2.1's clock gates took the hold muxes of about
# 6,000 flops away: layout c of the gated RTL holds 1.057 mm2 of cells after
# the tree and repair, 51.6% of the 2,420 um core of release 2.0. With
# 1.961 mm2 of SRAM (12 x 784.48 x 191.34 um plus 2 x 416.64 x 191.34 um) that
# is 3.018 mm2, which at 52% allows a core of 5.80 mm2, at most 2,409 um a
# side, so the core is 2,400 um. The pad ring takes 360 um a side: bond pad
# 70, seal-ring offset 70, I/O cell 180 and 40 for the core ring. The die is
# then 3,120 um square.
CORE_SIDE = 2400
PAD_RING_DEPTH = 360
DIE_SIDE = $(shell echo $$(($(CORE_SIDE) + 2 * $(PAD_RING_DEPTH))))
CORE_END = $(shell echo $$(($(PAD_RING_DEPTH) + $(CORE_SIDE))))
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(PAD_RING_DEPTH) $(PAD_RING_DEPTH) $(CORE_END) $(CORE_END)

export FOOTPRINT_TCL = $(FLOW_DIR)pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)scan_keep.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)pdn_check.tcl

# The macro placer's halo, which only draws soft blockages here, is kept as
# small as the rows' own keep-out, so read registers can sit at the pins.
export MACRO_PLACE_HALO = 5 5

# Signals on Metal2 to Metal5, with Metal1 for cell pins and rails.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The pad ring drives and loads every port.
export DONT_BUFFER_PORTS = 1

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock roots and the rx_ready register go beside their pads, and the scan
# chains are then stitched by location.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)global_place_hooks.tcl

# Setup is repaired once the cells are legal.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_repair.tcl

# CORNERS
# Every stage times the slow and the fast corner, with the SRAM and pad views
# in both, so that setup and hold are repaired together.
export CORNERS = slow fast

# Settings of the clock tree and routing stages, kept apart so that a change
# there restarts the flow from the clock tree.
include $(FLOW_DIR)late_stages.mk
