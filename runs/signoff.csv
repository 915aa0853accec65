name,figure,value
oncilla_utx-base,bench_first_byte_latency_cycles,13
oncilla_utx-base,bench_peak_gbytes_per_s,68.01
oncilla_utx-base,cell_area_um2,22676
oncilla_utx-base,core_area_um2,90512.9
oncilla_utx-base,die_area_um2,91844
oncilla_utx-base,excepted_endpoints,51802
oncilla_utx-base,exceptions,10
oncilla_utx-base,hold_slack_ns,0.001407
oncilla_utx-base,max_delays_ns,10.4466
oncilla_utx-base,multicycles,5
oncilla_utx-base,period_ns,0.941
oncilla_utx-base,power_mw,79.7203
oncilla_utx-base,setup_slack_ns,0.02913
oncilla_utx-base,synth_cells,129551
oncilla_utx-base,timed_endpoints,133879
oncilla_utx-base,wire_length_um,1.80735e+06
oncilla_utx-eco-base,bench_first_byte_latency_cycles,13
oncilla_utx-eco-base,bench_peak_gbytes_per_s,68.01
oncilla_utx-eco-base,cell_area_um2,22866.7
oncilla_utx-eco-base,core_area_um2,90512.9
oncilla_utx-eco-base,die_area_um2,91844
oncilla_utx-eco-base,excepted_endpoints,8
oncilla_utx-eco-base,exceptions,9
oncilla_utx-eco-base,hold_slack_ns,0.004344
oncilla_utx-eco-base,max_delays_ns,10.4466
oncilla_utx-eco-base,period_ns,0.941
oncilla_utx-eco-base,power_mw,79.7038
oncilla_utx-eco-base,setup_slack_ns,0.030312
oncilla_utx-eco-base,synth_cells,132033
oncilla_utx-eco-base,timed_endpoints,107654
oncilla_utx-eco-base,wire_length_um,1.90824e+06
oncilla_utx-eco-narrow,bench_first_byte_latency_cycles,13
oncilla_utx-eco-narrow,bench_peak_gbytes_per_s,68.01
oncilla_utx-eco-narrow,cell_area_um2,22805.4
oncilla_utx-eco-narrow,core_area_um2,84644.5
oncilla_utx-eco-narrow,die_area_um2,85941.2
oncilla_utx-eco-narrow,excepted_endpoints,8
oncilla_utx-eco-narrow,exceptions,9
oncilla_utx-eco-narrow,hold_slack_ns,0.003435
oncilla_utx-eco-narrow,max_delays_ns,10.4466
oncilla_utx-eco-narrow,period_ns,0.941
oncilla_utx-eco-narrow,power_mw,80.56
oncilla_utx-eco-narrow,setup_slack_ns,0.029688
oncilla_utx-eco-narrow,synth_cells,132033
oncilla_utx-eco-narrow,timed_endpoints,107654
oncilla_utx-eco-narrow,wire_length_um,1.9086e+06
oncilla_utx-narrow,bench_first_byte_latency_cycles,13
oncilla_utx-narrow,bench_peak_gbytes_per_s,68.01
oncilla_utx-narrow,cell_area_um2,22712
oncilla_utx-narrow,core_area_um2,84644.5
oncilla_utx-narrow,die_area_um2,85941.2
oncilla_utx-narrow,excepted_endpoints,51802
oncilla_utx-narrow,exceptions,10
oncilla_utx-narrow,hold_slack_ns,0.003105
oncilla_utx-narrow,max_delays_ns,10.4466
oncilla_utx-narrow,multicycles,5
oncilla_utx-narrow,period_ns,0.941
oncilla_utx-narrow,power_mw,79.7643
oncilla_utx-narrow,setup_slack_ns,0.024206
oncilla_utx-narrow,synth_cells,129551
oncilla_utx-narrow,timed_endpoints,133879
oncilla_utx-narrow,wire_length_um,1.81681e+06
