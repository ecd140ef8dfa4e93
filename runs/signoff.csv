name,figure,value
twa_top,bench_east_bits_per_cycle,126.6
twa_top,bench_engine_events_per_div2_cycle,1
twa_top,bench_west_bits_per_cycle,126.88
twa_top,bench_xfer_rdy_latency_cycles,16
twa_top,cell_area_um2,24339.5
twa_top,core_area_um2,59045.5
twa_top,die_area_um2,59572.1
twa_top,excepted_endpoints,286
twa_top,exceptions,17
twa_top,hold_slack_ns,0.002019
twa_top,max_delays_ns,1
twa_top,period_ns,1
twa_top,power_mw,79.7971
twa_top,setup_slack_ns,0.010551
twa_top,synth_cells,156187
twa_top,timed_endpoints,125072
twa_top,wire_length_um,1.27011e+06
