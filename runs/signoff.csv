name,figure,value
mitre_ffe,bench_stack_overhead_cycles,455
mitre_ffe,bench_tile_interval_cycles,384
mitre_ffe,cell_area_um2,844108
mitre_ffe,core_area_um2,5.61643e+06
mitre_ffe,die_area_um2,5.72001e+06
mitre_ffe,excepted_endpoints,1685
mitre_ffe,exceptions,12
mitre_ffe,hold_slack_ns,0.100922
mitre_ffe,max_delays_ns,23.333
mitre_ffe,period_ns,13.333
mitre_ffe,power_mw,136.575
mitre_ffe,setup_slack_ns,3.12935
mitre_ffe,synth_cells,48939
mitre_ffe,timed_endpoints,78174
mitre_ffe,wire_length_um,2.93075e+06
mitre_ffe_100,bench_stack_overhead_cycles,455
mitre_ffe_100,bench_tile_interval_cycles,384
mitre_ffe_100,cell_area_um2,844108
mitre_ffe_100,core_area_um2,5.61643e+06
mitre_ffe_100,die_area_um2,5.72001e+06
mitre_ffe_100,excepted_endpoints,1685
mitre_ffe_100,exceptions,12
mitre_ffe_100,hold_slack_ns,0.100922
mitre_ffe_100,max_delays_ns,10
mitre_ffe_100,period_ns,10
mitre_ffe_100,power_mw,182.192
mitre_ffe_100,setup_slack_ns,0.27055
mitre_ffe_100,synth_cells,48939
mitre_ffe_100,timed_endpoints,78174
mitre_ffe_100,wire_length_um,2.93075e+06
mitre_ffe_100_revb,bench_stack_overhead_cycles,455
mitre_ffe_100_revb,bench_tile_interval_cycles,384
mitre_ffe_100_revb,cell_area_um2,848975
mitre_ffe_100_revb,core_area_um2,5.61643e+06
mitre_ffe_100_revb,die_area_um2,5.72001e+06
mitre_ffe_100_revb,excepted_endpoints,1749
mitre_ffe_100_revb,exceptions,12
mitre_ffe_100_revb,hold_slack_ns,0.09161
mitre_ffe_100_revb,max_delays_ns,10
mitre_ffe_100_revb,period_ns,10
mitre_ffe_100_revb,power_mw,176.069
mitre_ffe_100_revb,setup_slack_ns,0.27906
mitre_ffe_100_revb,synth_cells,49090
mitre_ffe_100_revb,timed_endpoints,78342
mitre_ffe_100_revb,wire_length_um,3.01938e+06
mitre_ffe_100_revc,bench_stack_overhead_cycles,455
mitre_ffe_100_revc,bench_tile_interval_cycles,384
mitre_ffe_100_revc,cell_area_um2,848975
mitre_ffe_100_revc,core_area_um2,5.61643e+06
mitre_ffe_100_revc,die_area_um2,5.72001e+06
mitre_ffe_100_revc,excepted_endpoints,1749
mitre_ffe_100_revc,exceptions,12
mitre_ffe_100_revc,hold_slack_ns,0.090542
mitre_ffe_100_revc,max_delays_ns,10
mitre_ffe_100_revc,period_ns,10
mitre_ffe_100_revc,power_mw,176.432
mitre_ffe_100_revc,setup_slack_ns,0.274339
mitre_ffe_100_revc,synth_cells,49273
mitre_ffe_100_revc,timed_endpoints,78342
mitre_ffe_100_revc,wire_length_um,3.05748e+06
mitre_ffe_revb,bench_stack_overhead_cycles,455
mitre_ffe_revb,bench_tile_interval_cycles,384
mitre_ffe_revb,cell_area_um2,848975
mitre_ffe_revb,core_area_um2,5.61643e+06
mitre_ffe_revb,die_area_um2,5.72001e+06
mitre_ffe_revb,excepted_endpoints,1749
mitre_ffe_revb,exceptions,12
mitre_ffe_revb,hold_slack_ns,0.09161
mitre_ffe_revb,max_delays_ns,23.333
mitre_ffe_revb,period_ns,13.333
mitre_ffe_revb,power_mw,132.588
mitre_ffe_revb,setup_slack_ns,3.12446
mitre_ffe_revb,synth_cells,49090
mitre_ffe_revb,timed_endpoints,78342
mitre_ffe_revb,wire_length_um,3.01938e+06
mitre_ffe_revc,bench_stack_overhead_cycles,455
mitre_ffe_revc,bench_tile_interval_cycles,384
mitre_ffe_revc,cell_area_um2,848975
mitre_ffe_revc,core_area_um2,5.61643e+06
mitre_ffe_revc,die_area_um2,5.72001e+06
mitre_ffe_revc,excepted_endpoints,1749
mitre_ffe_revc,exceptions,12
mitre_ffe_revc,hold_slack_ns,0.090542
mitre_ffe_revc,max_delays_ns,23.333
mitre_ffe_revc,period_ns,13.333
mitre_ffe_revc,power_mw,132.865
mitre_ffe_revc,setup_slack_ns,3.12453
mitre_ffe_revc,synth_cells,49273
mitre_ffe_revc,timed_endpoints,78342
mitre_ffe_revc,wire_length_um,3.05748e+06
mitre_ffe_s,bench_stack_overhead_cycles,455
mitre_ffe_s,bench_tile_interval_cycles,384
mitre_ffe_s,cell_area_um2,869817
mitre_ffe_s,core_area_um2,4.17686e+06
mitre_ffe_s,die_area_um2,4.26625e+06
mitre_ffe_s,excepted_endpoints,1749
mitre_ffe_s,exceptions,12
mitre_ffe_s,hold_slack_ns,0.099311
mitre_ffe_s,max_delays_ns,10
mitre_ffe_s,period_ns,10
mitre_ffe_s,power_mw,179.515
mitre_ffe_s,setup_slack_ns,0.464478
mitre_ffe_s,synth_cells,49273
mitre_ffe_s,timed_endpoints,78366
mitre_ffe_s,wire_length_um,2.95029e+06
