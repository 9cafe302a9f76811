name,figure,value
tevel_chip,bench_cycles_per_packet,1730
tevel_chip,bench_lookup_cycles,9
tevel_chip,cell_area_um2,1.096e+06
tevel_chip,core_area_um2,5.93935e+06
tevel_chip,die_area_um2,9.9856e+06
tevel_chip,excepted_endpoints,40372
tevel_chip,exceptions,26
tevel_chip,hold_slack_ns,0.052403
tevel_chip,max_delays_ns,38.51
tevel_chip,period_ns,8.51
tevel_chip,power_mw,78.6193
tevel_chip,setup_slack_ns,0.207516
tevel_chip,synth_cells,46156
tevel_chip,timed_endpoints,130944
tevel_chip,wire_length_um,6.22227e+06
