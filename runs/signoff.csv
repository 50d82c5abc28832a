name,figure,value
rps_bank,bench_bank_lookups_per_cycle,0.992
rps_bank,bench_latency_max_cycles,9
rps_bank,bench_latency_min_cycles,9
rps_bank,bench_lookups_per_cycle,3.95
rps_bank,cell_area_um2,2077.84
rps_bank,core_area_um2,6674.72
rps_bank,die_area_um2,8778.33
rps_bank,excepted_endpoints,0
rps_bank,exceptions,1
rps_bank,hold_slack_ns,0.0103
rps_bank,period_ns,1.0666
rps_bank,power_mw,55.2282
rps_bank,setup_slack_ns,0.038572
rps_bank,synth_cells,10561
rps_bank,timed_endpoints,15132
rps_bank,wire_length_um,112082
rps_bank_1ghz,bench_bank_lookups_per_cycle,0.992
rps_bank_1ghz,bench_latency_max_cycles,9
rps_bank_1ghz,bench_latency_min_cycles,9
rps_bank_1ghz,bench_lookups_per_cycle,3.95
rps_bank_1ghz,cell_area_um2,2047.22
rps_bank_1ghz,core_area_um2,6674.72
rps_bank_1ghz,die_area_um2,8778.33
rps_bank_1ghz,excepted_endpoints,0
rps_bank_1ghz,exceptions,1
rps_bank_1ghz,hold_slack_ns,0.009806
rps_bank_1ghz,period_ns,1
rps_bank_1ghz,power_mw,58.7907
rps_bank_1ghz,setup_slack_ns,0.016657
rps_bank_1ghz,synth_cells,10595
rps_bank_1ghz,timed_endpoints,15132
rps_bank_1ghz,wire_length_um,107948
rps_bank_1ghz_eco,bench_bank_lookups_per_cycle,0.992
rps_bank_1ghz_eco,bench_latency_max_cycles,9
rps_bank_1ghz_eco,bench_latency_min_cycles,9
rps_bank_1ghz_eco,bench_lookups_per_cycle,3.95
rps_bank_1ghz_eco,cell_area_um2,2047.22
rps_bank_1ghz_eco,core_area_um2,6674.72
rps_bank_1ghz_eco,die_area_um2,8778.33
rps_bank_1ghz_eco,excepted_endpoints,0
rps_bank_1ghz_eco,exceptions,1
rps_bank_1ghz_eco,hold_slack_ns,0.009988
rps_bank_1ghz_eco,period_ns,1
rps_bank_1ghz_eco,power_mw,58.7922
rps_bank_1ghz_eco,setup_slack_ns,0.018304
rps_bank_1ghz_eco,synth_cells,10578
rps_bank_1ghz_eco,timed_endpoints,15132
rps_bank_1ghz_eco,wire_length_um,108612
rps_bank_eco,bench_bank_lookups_per_cycle,0.992
rps_bank_eco,bench_latency_max_cycles,9
rps_bank_eco,bench_latency_min_cycles,9
rps_bank_eco,bench_lookups_per_cycle,3.95
rps_bank_eco,cell_area_um2,2077.84
rps_bank_eco,core_area_um2,6674.72
rps_bank_eco,die_area_um2,8778.33
rps_bank_eco,excepted_endpoints,0
rps_bank_eco,exceptions,1
rps_bank_eco,hold_slack_ns,0.01031
rps_bank_eco,period_ns,1.0666
rps_bank_eco,power_mw,55.2293
rps_bank_eco,setup_slack_ns,0.03725
rps_bank_eco,synth_cells,10544
rps_bank_eco,timed_endpoints,15132
rps_bank_eco,wire_length_um,112983
rps_top,bench_bank_lookups_per_cycle,0.992
rps_top,bench_latency_max_cycles,9
rps_top,bench_latency_min_cycles,9
rps_top,bench_lookups_per_cycle,3.95
rps_top,cell_area_um2,5614.1
rps_top,core_area_um2,113857
rps_top,die_area_um2,114685
rps_top,excepted_endpoints,20
rps_top,exceptions,6
rps_top,hold_slack_ns,0.00998
rps_top,latency_spread,0
rps_top,max_delays_ns,11.0666
rps_top,period_ns,1.0666
rps_top,power_mw,453.944
rps_top,setup_slack_ns,0.053336
rps_top,synth_cells,22560
rps_top,timed_endpoints,36348
rps_top,wire_length_um,532150
rps_top_1ghz,bench_bank_lookups_per_cycle,0.992
rps_top_1ghz,bench_latency_max_cycles,9
rps_top_1ghz,bench_latency_min_cycles,9
rps_top_1ghz,bench_lookups_per_cycle,3.95
rps_top_1ghz,cell_area_um2,5610.11
rps_top_1ghz,core_area_um2,113857
rps_top_1ghz,die_area_um2,114685
rps_top_1ghz,excepted_endpoints,20
rps_top_1ghz,exceptions,6
rps_top_1ghz,hold_slack_ns,0.010079
rps_top_1ghz,latency_spread,0
rps_top_1ghz,max_delays_ns,11
rps_top_1ghz,period_ns,1
rps_top_1ghz,power_mw,482.934
rps_top_1ghz,setup_slack_ns,0.024474
rps_top_1ghz,synth_cells,22549
rps_top_1ghz,timed_endpoints,36348
rps_top_1ghz,wire_length_um,522715
rps_top_1ghz_eco,bench_bank_lookups_per_cycle,0.992
rps_top_1ghz_eco,bench_latency_max_cycles,9
rps_top_1ghz_eco,bench_latency_min_cycles,9
rps_top_1ghz_eco,bench_lookups_per_cycle,3.95
rps_top_1ghz_eco,cell_area_um2,5610.11
rps_top_1ghz_eco,core_area_um2,113857
rps_top_1ghz_eco,die_area_um2,114685
rps_top_1ghz_eco,excepted_endpoints,20
rps_top_1ghz_eco,exceptions,6
rps_top_1ghz_eco,hold_slack_ns,0.010079
rps_top_1ghz_eco,latency_spread,0
rps_top_1ghz_eco,max_delays_ns,11
rps_top_1ghz_eco,period_ns,1
rps_top_1ghz_eco,power_mw,482.945
rps_top_1ghz_eco,setup_slack_ns,0.024475
rps_top_1ghz_eco,synth_cells,23289
rps_top_1ghz_eco,timed_endpoints,36348
rps_top_1ghz_eco,wire_length_um,522807
rps_top_eco,bench_bank_lookups_per_cycle,0.992
rps_top_eco,bench_latency_max_cycles,9
rps_top_eco,bench_latency_min_cycles,9
rps_top_eco,bench_lookups_per_cycle,3.95
rps_top_eco,cell_area_um2,5614.1
rps_top_eco,core_area_um2,113857
rps_top_eco,die_area_um2,114685
rps_top_eco,excepted_endpoints,20
rps_top_eco,exceptions,6
rps_top_eco,hold_slack_ns,0.00998
rps_top_eco,latency_spread,0
rps_top_eco,max_delays_ns,11.0666
rps_top_eco,period_ns,1.0666
rps_top_eco,power_mw,453.952
rps_top_eco,setup_slack_ns,0.054937
rps_top_eco,synth_cells,22658
rps_top_eco,timed_endpoints,36348
rps_top_eco,wire_length_um,532165
