name,figure,value
tevel_chip,bench_cycles_per_packet,1728
tevel_chip,bench_lookup_cycles,9
tevel_chip,bench_traffic_from_ns,464282
tevel_chip,bench_traffic_to_ns,726942
tevel_chip,cell_area_um2,1.06316e+06
tevel_chip,core_area_um2,5.75165e+06
tevel_chip,die_area_um2,9.7344e+06
tevel_chip,excepted_endpoints,39452
tevel_chip,exceptions,27
tevel_chip,hold_slack_ns,0.110953
tevel_chip,max_delays_ns,38
tevel_chip,period_ns,8
tevel_chip,power_mw,47.4482
tevel_chip,setup_slack_ns,0.209866
tevel_chip,synth_cells,36287
tevel_chip,timed_endpoints,134361
tevel_chip,wire_length_um,5.63103e+06
tevel_chip_125,bench_cycles_per_packet,1728
tevel_chip_125,bench_lookup_cycles,9
tevel_chip_125,bench_traffic_from_ns,464282
tevel_chip_125,bench_traffic_to_ns,726942
tevel_chip_125,cell_area_um2,1.06316e+06
tevel_chip_125,core_area_um2,5.75165e+06
tevel_chip_125,die_area_um2,9.7344e+06
tevel_chip_125,excepted_endpoints,39452
tevel_chip_125,exceptions,27
tevel_chip_125,hold_slack_ns,0.110953
tevel_chip_125,max_delays_ns,38
tevel_chip_125,period_ns,8
tevel_chip_125,power_mw,47.4482
tevel_chip_125,setup_slack_ns,0.209866
tevel_chip_125,synth_cells,36287
tevel_chip_125,timed_endpoints,134361
tevel_chip_125,wire_length_um,5.63103e+06
