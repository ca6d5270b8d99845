name,figure,value
viterbo_spe,bench_cycles,24326
viterbo_spe,bench_host_beats_per_cycle,0.9995
viterbo_spe,cell_area_um2,972453
viterbo_spe,core_area_um2,4.56776e+06
viterbo_spe,die_area_um2,4.66359e+06
viterbo_spe,excepted_endpoints,4786
viterbo_spe,exceptions,6
viterbo_spe,hold_slack_ns,0.067986
viterbo_spe,max_delays_ns,24.3479
viterbo_spe,period_ns,8.6957
viterbo_spe,power_mw,62.075
viterbo_spe,setup_slack_ns,0.201782
viterbo_spe,synth_cells,44572
viterbo_spe,timed_endpoints,39353
viterbo_spe,wire_length_um,4.57688e+06
