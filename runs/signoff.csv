name,figure,value
mitre_ffe,bench_stack_overhead_cycles,455
mitre_ffe,bench_tile_interval_cycles,384
mitre_ffe,cell_area_um2,839947
mitre_ffe,core_area_um2,5.61643e+06
mitre_ffe,die_area_um2,5.72001e+06
mitre_ffe,excepted_endpoints,1718
mitre_ffe,exceptions,11
mitre_ffe,hold_slack_ns,0.09737
mitre_ffe,max_delays_ns,63.333
mitre_ffe,period_ns,13.333
mitre_ffe,power_mw,136.192
mitre_ffe,setup_slack_ns,3.27356
mitre_ffe,synth_cells,49320
mitre_ffe,timed_endpoints,77884
mitre_ffe,wire_length_um,2.90527e+06
mitre_ffe_100,bench_stack_overhead_cycles,455
mitre_ffe_100,bench_tile_interval_cycles,384
mitre_ffe_100,cell_area_um2,839947
mitre_ffe_100,core_area_um2,5.61643e+06
mitre_ffe_100,die_area_um2,5.72001e+06
mitre_ffe_100,excepted_endpoints,1718
mitre_ffe_100,exceptions,11
mitre_ffe_100,hold_slack_ns,0.09737
mitre_ffe_100,max_delays_ns,50
mitre_ffe_100,period_ns,10
mitre_ffe_100,power_mw,181.686
mitre_ffe_100,setup_slack_ns,0.474746
mitre_ffe_100,synth_cells,49320
mitre_ffe_100,timed_endpoints,77884
mitre_ffe_100,wire_length_um,2.90527e+06
mitre_ffe_100_revb,bench_stack_overhead_cycles,455
mitre_ffe_100_revb,bench_tile_interval_cycles,384
mitre_ffe_100_revb,cell_area_um2,844972
mitre_ffe_100_revb,core_area_um2,5.61643e+06
mitre_ffe_100_revb,die_area_um2,5.72001e+06
mitre_ffe_100_revb,excepted_endpoints,1786
mitre_ffe_100_revb,exceptions,11
mitre_ffe_100_revb,hold_slack_ns,0.089248
mitre_ffe_100_revb,max_delays_ns,50
mitre_ffe_100_revb,period_ns,10
mitre_ffe_100_revb,power_mw,175.58
mitre_ffe_100_revb,setup_slack_ns,0.461243
mitre_ffe_100_revb,synth_cells,49894
mitre_ffe_100_revb,timed_endpoints,78052
mitre_ffe_100_revb,wire_length_um,2.99928e+06
mitre_ffe_100_revc,bench_stack_overhead_cycles,455
mitre_ffe_100_revc,bench_tile_interval_cycles,384
mitre_ffe_100_revc,cell_area_um2,844972
mitre_ffe_100_revc,core_area_um2,5.61643e+06
mitre_ffe_100_revc,die_area_um2,5.72001e+06
mitre_ffe_100_revc,excepted_endpoints,1786
mitre_ffe_100_revc,exceptions,11
mitre_ffe_100_revc,hold_slack_ns,0.0897
mitre_ffe_100_revc,max_delays_ns,50
mitre_ffe_100_revc,period_ns,10
mitre_ffe_100_revc,power_mw,175.954
mitre_ffe_100_revc,setup_slack_ns,0.461698
mitre_ffe_100_revc,synth_cells,49662
mitre_ffe_100_revc,timed_endpoints,78052
mitre_ffe_100_revc,wire_length_um,3.03698e+06
mitre_ffe_revb,bench_stack_overhead_cycles,455
mitre_ffe_revb,bench_tile_interval_cycles,384
mitre_ffe_revb,cell_area_um2,844972
mitre_ffe_revb,core_area_um2,5.61643e+06
mitre_ffe_revb,die_area_um2,5.72001e+06
mitre_ffe_revb,excepted_endpoints,1786
mitre_ffe_revb,exceptions,11
mitre_ffe_revb,hold_slack_ns,0.089248
mitre_ffe_revb,max_delays_ns,63.333
mitre_ffe_revb,period_ns,13.333
mitre_ffe_revb,power_mw,132.216
mitre_ffe_revb,setup_slack_ns,3.29189
mitre_ffe_revb,synth_cells,49894
mitre_ffe_revb,timed_endpoints,78052
mitre_ffe_revb,wire_length_um,2.99928e+06
mitre_ffe_revc,bench_stack_overhead_cycles,455
mitre_ffe_revc,bench_tile_interval_cycles,384
mitre_ffe_revc,cell_area_um2,844972
mitre_ffe_revc,core_area_um2,5.61643e+06
mitre_ffe_revc,die_area_um2,5.72001e+06
mitre_ffe_revc,excepted_endpoints,1786
mitre_ffe_revc,exceptions,11
mitre_ffe_revc,hold_slack_ns,0.0897
mitre_ffe_revc,max_delays_ns,63.333
mitre_ffe_revc,period_ns,13.333
mitre_ffe_revc,power_mw,132.502
mitre_ffe_revc,setup_slack_ns,3.2934
mitre_ffe_revc,synth_cells,49662
mitre_ffe_revc,timed_endpoints,78052
mitre_ffe_revc,wire_length_um,3.03698e+06
mitre_ffe_s,bench_stack_overhead_cycles,455
mitre_ffe_s,bench_tile_interval_cycles,384
mitre_ffe_s,cell_area_um2,862380
mitre_ffe_s,core_area_um2,4.17686e+06
mitre_ffe_s,die_area_um2,4.26625e+06
mitre_ffe_s,excepted_endpoints,1786
mitre_ffe_s,exceptions,11
mitre_ffe_s,hold_slack_ns,0.097209
mitre_ffe_s,max_delays_ns,50
mitre_ffe_s,period_ns,10
mitre_ffe_s,power_mw,183.73
mitre_ffe_s,setup_slack_ns,0.527304
mitre_ffe_s,synth_cells,49662
mitre_ffe_s,timed_endpoints,78562
mitre_ffe_s,wire_length_um,2.97094e+06
