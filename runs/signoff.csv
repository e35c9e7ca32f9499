name,figure,value
eq_bank,bench_burst_cycles,12733
eq_bank,bench_lane_cycles_per_symbol,53
eq_bank,bench_symbol_latency_cycles,64
eq_bank,cell_area_um2,1.39665e+06
eq_bank,core_area_um2,7.75715e+06
eq_bank,die_area_um2,7.88665e+06
eq_bank,excepted_endpoints,19928
eq_bank,exceptions,16
eq_bank,hold_slack_ns,0.04654
eq_bank,max_delays_ns,11
eq_bank,period_ns,11.428
eq_bank,power_mw,30.9822
eq_bank,setup_slack_ns,0.353275
eq_bank,synth_cells,57863
eq_bank,timed_endpoints,63206
eq_bank,wire_length_um,8.08714e+06
