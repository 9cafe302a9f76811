# 125 MHz speed grade of tevel_chip: the same function, pinout, memories, die
# and targets as the 117.5 MHz part, with the core clock at 8.0 ns.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS IN FUNCTIONAL AND MEMORY BIST MODES

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# CLOCKS IN SCAN SHIFT AND CAPTURE

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# LINK PORTS

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_last", "tx_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_last", "rx_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

# RING PORTS

[[timing.port]]
name = ["ring_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["ring_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

# SCAN PORTS

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

# THROUGHPUT AND LOOKUP LATENCY

[[goal]]
figure = "bench_cycles_per_packet"
max = 1800

[[goal]]
figure = "bench_max_lookup_cycles"
max = 9

# OUTLINE AT RTL FREEZE

# Square die at 52% core utilization: 3.057 mm2 of cells and SRAMs over 5.878 mm2 of
# core rows gives a 2,427 um core and, with the 360 um pad ring, a 3,147 um die.
[[goal]]
figure = "die_area_um2"
max = 9910000
