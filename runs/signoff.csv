name,figure,value
rps_bank,bench_bank_lookups_per_cycle,0.992
rps_bank,bench_latency_max_cycles,9
rps_bank,bench_latency_min_cycles,9
rps_bank,bench_lookups_per_cycle,3.95
rps_bank,cell_area_um2,1968.45
rps_bank,core_area_um2,6502.68
rps_bank,die_area_um2,8791.74
rps_bank,excepted_endpoints,0
rps_bank,exceptions,1
rps_bank,hold_slack_ns,0.010024
rps_bank,period_ns,1.0666
rps_bank,power_mw,55.348
rps_bank,setup_slack_ns,0.098191
rps_bank,synth_cells,10540
rps_bank,timed_endpoints,15132
rps_bank,wire_length_um,101147
