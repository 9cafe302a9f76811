# CLOCKS

source [file join [file dirname [info script]] core_period.tcl]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The transmit link clock is rx_clk forwarded to the tx_clk pad, so the far end samples tx_data against it.
create_generated_clock -name tx_clk -source [get_ports rx_clk] -divide_by 1 [get_ports tx_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE

# Scan is off, so the clock muxes pass the functional clocks and every reset_sync drives its domain.
set_case_analysis 0 [get_ports test_mode]

# The scan enable pad only feeds the shift-clock logic, which is idle while test_mode is low.
set_case_analysis 0 [get_ports scan_en]

# test_mode low holds every register of test_clocks in reset, so the shift clocks and group scan enables
# stay low. The timer carries no constant through a register, so their outputs are held here.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical {*u_test_clocks*shift_clk* *u_test_clocks*scan_en_*}] \
    -filter "direction == output"]

# BOARD

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# RECEIVE LINK

set receive_inputs [get_ports {rx_data[*] rx_valid rx_last}]
set_input_delay -clock rx_clk -max 4.5 $receive_inputs
set_input_delay -clock rx_clk -min 0.0 $receive_inputs

set_output_delay -clock rx_clk -max 4.0 [get_ports rx_ready]
set_output_delay -clock rx_clk -min 0.0 [get_ports rx_ready]

# TRANSMIT LINK

set transmit_outputs [get_ports {tx_data[*] tx_valid tx_last}]
set_output_delay -clock tx_clk -max 4.0 $transmit_outputs
set_output_delay -clock tx_clk -min 0.0 $transmit_outputs

# REGISTER RING

set_input_delay -clock ring_clk -max 20.0 [get_ports {ring_in[*]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in[*]}]
set_output_delay -clock ring_clk -max 20.0 [get_ports {ring_out[*]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out[*]}]

# ASYNCHRONOUS INPUTS

# Every reset is synchronized in each clock it serves. The raw wire from the pad to the synchronizers is kept
# within one core period, so the synchronizers of one reset see its edges at most one core cycle apart.
set reset_pins [get_ports {core_rst_n link_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# rx_data also feeds the scan input (SCD) of each chain's first flop, which takes it only while its group's
# scan enable is high. Those enables are held low above, so here the wire carries no data. It is held
# to one rx_clk period, like the tx_ready wire, only to keep it timed: the core period would leave no room for
# the delay that the same wire needs for hold in shift mode at the fast corner. rx_data reaches no other
# core_clk register.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rx_data[*]}] -to [get_clocks core_clk]

# tx_ready returns from the far end too late for one rx_clk cycle, so it is synchronized into rx_clk.
# The wire to the first stage is held to one rx_clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports tx_ready]
set_false_path -hold -from [get_ports tx_ready]

# mbist_mode is synchronized into core_clk. It is held high in mode mbist, and its edges are timed here.
set_max_delay $core_period -ignore_clock_latency -from [get_ports mbist_mode]
set_false_path -hold -from [get_ports mbist_mode]

# CLOCK DOMAIN CROSSINGS

# The receive and transmit FIFOs pass Gray pointers and their alive flags through two-stage synchronizers, and
# their words are read only after the write pointer has crossed. Each crossing is held to the core period, the
# shorter of the two, so pointer bits arrive within one cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The ring requests and acknowledges through synchronized handshakes, and its address and data are held
# until the other side has seen the request. Those paths are held to the core period as well.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
