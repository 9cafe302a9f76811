design = "design.json"

# The gate-level capacity run of the final netlist took 17.8 of its 20
# minutes in release 1.0's sign-off, and ran out of time on a loaded machine.
patience = 2

# The ECO round of the flow reads this command's extraction of the routed
# layout, named with -D layout=route. -D build names another build folder.
[vars]
build = "build/flow"
layout = "final"

[files]
synth = "$build/synth/tevel_chip.v"
def = "$build/def/$layout.def"
gds = "$build/final/tevel_chip.gds"

# The pad ring's cells and bond pads join the kit's standard cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# CORNERS

# The pads' Liberty comes beside the kit's cells, at the I/O supply of each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS

# The project's SRAM models behave as the kit's (tests/unit/infra, sram_model_tb)
# and can carry one planted fault, which the memory_faults run of the bench uses.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_macro_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_macro_model.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# PORTS

# The far end is modelled by the strongest mid-size buffer, which drives the input pad's own pin.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"

# tx_clk is a link output like the data it clocks, into the same board load.
[[timing.port]]
name = ["tx_clk"]
load_ff = 10000

# The board's 10 pF lies beyond the output pad's Liberty limit, though within its delay tables.
[[timing.macro_pin]]
name = ["u_pad_rx_ready/pad", "u_pad_tx_clk/pad", "u_pad_tx_data_*/pad", "u_pad_tx_valid/pad", "u_pad_tx_last/pad",
        "u_pad_ring_out_*/pad"]
reason = "the 16 mA output pad drives the 10 pF board load, which its delay tables cover up to 15 pF"

# rx_ready leaves about 0.15 ns at the slow corner from an rx_clk insertion of 0.3 ns.
[[timing.offset]]
name = ["u_core.u_link_rx.rx_ready*"]
reason = "rx_ready is launched from its own short branch of rx_clk beside the rx_clk and rx_ready pads, since the 10 pF output pad leaves no room for the full tree"

[[timing.offset]]
name = ["u_core.u_test_clocks.scan_en_sampled*"]
reason = "the scan enable sampler is clocked straight from the shift_clk0 divider register, ahead of the group's clock mux and tree, so that the group enables can be relaunched from it"

# SCAN

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; each is transparent while its launching clock is low, so the next tree's flop takes the old bit"

[[inserted]]
hold = { test_mode = 0, scan_en = 0, "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0, "sg13g2_slgcp_1/SCE" = 0 }
stage = "layout"
reason = "scan flops and chains are added after the floorplan, so the layout is compared with the RTL in functional mode; the scan flops' enables and the clock gates' test enables come from the scan enable registers of test_clocks, which test_mode = 0 holds cleared, and the scan stitch may move a gate with its flops to another group's scan enable"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "reset pads, synchronized in every clock that they reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode each reset_sync passes its pad straight to the reset pins, and the tester moves resets only between patterns"

[[crossing]]
scheme = "synchroniser"
from = ["tx_ready"]
gated_by = ["u_core.u_test_clocks.gen_group[3].scan_en_launch"]
reason = "the far end returns tx_ready too late for one rx_clk cycle, so it is synchronized into rx_clk; in test mode the scan multiplexer between its stages follows the group 3 scan enable register"

[[crossing]]
scheme = "other"
from = ["rx_data"]
modes = ["capture"]
reason = "in capture, rx_data[7:0] carry functional data into the receive registers on shift_clk3, timed by capture.sdc, and are the chains' scan inputs; rx_data[5:0] are false paths to the groups 0 to 2, whose scan enable is low at their capture edge, so the check takes the pins as asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
reason = "memory BIST mode pad, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.wr_gray*", "u_core.u_rx_fifo.rd_gray*", "u_core.u_tx_fifo.wr_gray*", "u_core.u_tx_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.wr_alive*", "u_core.u_rx_fifo.rd_alive*", "u_core.u_tx_fifo.wr_alive*", "u_core.u_tx_fifo.rd_alive*"]
reason = "each FIFO side tells the other that it has left reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.g_entry*", "u_core.u_tx_fifo.g_entry*"]
reason = "FIFO words are read only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_if.rq_req*", "u_core.u_ctx_loader.rq_ack*"]
reason = "request and acknowledge of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.request*", "u_core.u_ctx_loader.rq_status*", "u_core.u_ctx_loader.rq_rdata*"]
reason = "request and response words are held from before the request or acknowledge rises until the other side has taken them"

# POWER
# Each grade's configuration names its power run, since the functional IR
# case takes the traffic interval of the same run.

# DRC
# The kit's extra rules take over an hour on this die and a release run of a
# design of this size leaves them out, so every run does.
[decks]
extra_rules = false
