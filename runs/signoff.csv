name,figure,value
viterbo_spe,bench_cycles,24326
viterbo_spe,bench_host_beats_per_cycle,0.9995
viterbo_spe,cell_area_um2,987364
viterbo_spe,core_area_um2,4.56776e+06
viterbo_spe,die_area_um2,4.66359e+06
viterbo_spe,excepted_endpoints,4788
viterbo_spe,exceptions,6
viterbo_spe,hold_slack_ns,0.041075
viterbo_spe,max_delays_ns,24.3479
viterbo_spe,period_ns,8.6957
viterbo_spe,power_mw,63.1951
viterbo_spe,setup_slack_ns,0.692014
viterbo_spe,synth_cells,44649
viterbo_spe,timed_endpoints,39359
viterbo_spe,wire_length_um,4.77318e+06
viterbo_spe_compact,bench_cycles,24326
viterbo_spe_compact,bench_host_beats_per_cycle,0.9995
viterbo_spe_compact,cell_area_um2,994262
viterbo_spe_compact,core_area_um2,3.86804e+06
viterbo_spe_compact,die_area_um2,3.95629e+06
viterbo_spe_compact,die_aspect,1.59233
viterbo_spe_compact,excepted_endpoints,4788
viterbo_spe_compact,exceptions,6
viterbo_spe_compact,hold_slack_ns,0.055808
viterbo_spe_compact,max_delays_ns,24.1667
viterbo_spe_compact,period_ns,8.3333
viterbo_spe_compact,power_mw,65.9886
viterbo_spe_compact,setup_slack_ns,0.496519
viterbo_spe_compact,synth_cells,44649
viterbo_spe_compact,timed_endpoints,39359
viterbo_spe_compact,wire_length_um,5.0584e+06
viterbo_spe_compact_lp,bench_cycles,24326
viterbo_spe_compact_lp,bench_host_beats_per_cycle,0.9995
viterbo_spe_compact_lp,cell_area_um2,1.01235e+06
viterbo_spe_compact_lp,core_area_um2,3.86804e+06
viterbo_spe_compact_lp,die_area_um2,3.95629e+06
viterbo_spe_compact_lp,die_aspect,1.59233
viterbo_spe_compact_lp,excepted_endpoints,4788
viterbo_spe_compact_lp,exceptions,6
viterbo_spe_compact_lp,hold_slack_ns,0.04081
viterbo_spe_compact_lp,max_delays_ns,24.1667
viterbo_spe_compact_lp,period_ns,8.3333
viterbo_spe_compact_lp,power_mw,52.8317
viterbo_spe_compact_lp,setup_slack_ns,0.370075
viterbo_spe_compact_lp,synth_cells,44407
viterbo_spe_compact_lp,timed_endpoints,39723
viterbo_spe_compact_lp,wire_length_um,5.32048e+06
viterbo_spe_compact_meco,bench_cycles,24326
viterbo_spe_compact_meco,bench_host_beats_per_cycle,0.9995
viterbo_spe_compact_meco,cell_area_um2,994262
viterbo_spe_compact_meco,core_area_um2,3.86804e+06
viterbo_spe_compact_meco,die_area_um2,3.95629e+06
viterbo_spe_compact_meco,die_aspect,1.59233
viterbo_spe_compact_meco,excepted_endpoints,4788
viterbo_spe_compact_meco,exceptions,6
viterbo_spe_compact_meco,hold_slack_ns,0.055808
viterbo_spe_compact_meco,max_delays_ns,24.1667
viterbo_spe_compact_meco,period_ns,8.3333
viterbo_spe_compact_meco,power_mw,65.99
viterbo_spe_compact_meco,setup_slack_ns,0.496519
viterbo_spe_compact_meco,synth_cells,44409
viterbo_spe_compact_meco,timed_endpoints,39359
viterbo_spe_compact_meco,wire_length_um,5.05966e+06
viterbo_spe_eco,bench_cycles,24326
viterbo_spe_eco,bench_host_beats_per_cycle,0.9995
viterbo_spe_eco,cell_area_um2,987369
viterbo_spe_eco,core_area_um2,4.56776e+06
viterbo_spe_eco,die_area_um2,4.66359e+06
viterbo_spe_eco,excepted_endpoints,4788
viterbo_spe_eco,exceptions,6
viterbo_spe_eco,hold_slack_ns,0.051194
viterbo_spe_eco,max_delays_ns,24.1667
viterbo_spe_eco,period_ns,8.3333
viterbo_spe_eco,power_mw,65.9394
viterbo_spe_eco,setup_slack_ns,0.340513
viterbo_spe_eco,synth_cells,44649
viterbo_spe_eco,timed_endpoints,39359
viterbo_spe_eco,wire_length_um,4.77318e+06
viterbo_spe_eco130,bench_cycles,24326
viterbo_spe_eco130,bench_host_beats_per_cycle,0.9995
viterbo_spe_eco130,cell_area_um2,987431
viterbo_spe_eco130,core_area_um2,4.56776e+06
viterbo_spe_eco130,die_area_um2,4.66359e+06
viterbo_spe_eco130,excepted_endpoints,4788
viterbo_spe_eco130,exceptions,6
viterbo_spe_eco130,hold_slack_ns,0.051195
viterbo_spe_eco130,max_delays_ns,23.8462
viterbo_spe_eco130,period_ns,7.6923
viterbo_spe_eco130,power_mw,71.4422
viterbo_spe_eco130,setup_slack_ns,0.14779
viterbo_spe_eco130,synth_cells,44649
viterbo_spe_eco130,timed_endpoints,39359
viterbo_spe_eco130,wire_length_um,4.77289e+06
