name,figure,value
tevel_chip,bench_cycles_per_packet,1730
tevel_chip,bench_lookup_cycles,9
tevel_chip,cell_area_um2,1.10247e+06
tevel_chip,core_area_um2,5.84454e+06
tevel_chip,die_area_um2,9.8596e+06
tevel_chip,excepted_endpoints,40422
tevel_chip,exceptions,26
tevel_chip,hold_slack_ns,0.059853
tevel_chip,max_delays_ns,38.51
tevel_chip,period_ns,8.51
tevel_chip,power_mw,78.4567
tevel_chip,setup_slack_ns,0.22367
tevel_chip,synth_cells,46287
tevel_chip,timed_endpoints,130956
tevel_chip,wire_length_um,6.00639e+06
