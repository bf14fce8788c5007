name,figure,value
llc_bank,bench_cycles,26485
llc_bank,bench_hit_beats_per_cycle,1
llc_bank,bench_hit_latency_cycles,9
llc_bank,bench_one_bank_hit_beats_per_cycle,0.9309
llc_bank,bench_pressure_hit_beats_per_cycle,1
llc_bank,cell_area_um2,4364.29
llc_bank,core_area_um2,28126.2
llc_bank,die_area_um2,28963.6
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.008412
llc_bank,period_ns,1.149
llc_bank,power_mw,64.788
llc_bank,setup_slack_ns,0.007279
llc_bank,synth_cells,21267
llc_bank,timed_endpoints,25254
llc_bank,wire_length_um,381346
llc_bank_905,bench_cycles,26485
llc_bank_905,bench_hit_beats_per_cycle,1
llc_bank_905,bench_hit_latency_cycles,9
llc_bank_905,bench_one_bank_hit_beats_per_cycle,0.9309
llc_bank_905,bench_pressure_hit_beats_per_cycle,1
llc_bank_905,cell_area_um2,4365.31
llc_bank_905,core_area_um2,28126.2
llc_bank_905,die_area_um2,28963.6
llc_bank_905,excepted_endpoints,0
llc_bank_905,exceptions,2
llc_bank_905,hold_slack_ns,0.008326
llc_bank_905,period_ns,1.105
llc_bank_905,power_mw,66.0085
llc_bank_905,setup_slack_ns,0.003133
llc_bank_905,synth_cells,30271
llc_bank_905,timed_endpoints,25254
llc_bank_905,wire_length_um,381374
llc_slice,bench_cycles,26485
llc_slice,bench_hit_beats_per_cycle,1
llc_slice,bench_hit_latency_cycles,9
llc_slice,bench_one_bank_hit_beats_per_cycle,0.9309
llc_slice,bench_pressure_hit_beats_per_cycle,1
llc_slice,cell_area_um2,11479.7
llc_slice,core_area_um2,174674
llc_slice,die_area_um2,176594
llc_slice,excepted_endpoints,0
llc_slice,exceptions,2
llc_slice,hold_slack_ns,0.006151
llc_slice,period_ns,1.149
llc_slice,power_mw,325.92
llc_slice,setup_slack_ns,0.000518
llc_slice,synth_cells,48213
llc_slice,timed_endpoints,75502
llc_slice,wire_length_um,1.15087e+06
llc_slice_905,bench_cycles,26485
llc_slice_905,bench_hit_beats_per_cycle,1
llc_slice_905,bench_hit_latency_cycles,9
llc_slice_905,bench_one_bank_hit_beats_per_cycle,0.9309
llc_slice_905,bench_pressure_hit_beats_per_cycle,1
llc_slice_905,cell_area_um2,11911.7
llc_slice_905,core_area_um2,174674
llc_slice_905,die_area_um2,176594
llc_slice_905,excepted_endpoints,0
llc_slice_905,exceptions,2
llc_slice_905,hold_slack_ns,0.002152
llc_slice_905,period_ns,1.105
llc_slice_905,power_mw,329.604
llc_slice_905,setup_slack_ns,0.003117
llc_slice_905,synth_cells,61818
llc_slice_905,timed_endpoints,75402
llc_slice_905,wire_length_um,1.14464e+06
