name,figure,value
mitre_ffe,bench_stack_overhead_cycles,454
mitre_ffe,bench_tile_interval_cycles,384
mitre_ffe,cell_area_um2,823728
mitre_ffe,core_area_um2,5.61643e+06
mitre_ffe,die_area_um2,5.72001e+06
mitre_ffe,excepted_endpoints,1806
mitre_ffe,exceptions,11
mitre_ffe,hold_slack_ns,0.101399
mitre_ffe,max_delays_ns,63.333
mitre_ffe,period_ns,13.333
mitre_ffe,power_mw,135.784
mitre_ffe,setup_slack_ns,0.274042
mitre_ffe,synth_cells,43034
mitre_ffe,timed_endpoints,77770
mitre_ffe,wire_length_um,2.8876e+06
mitre_ffe_revb,bench_stack_overhead_cycles,454
mitre_ffe_revb,bench_tile_interval_cycles,384
mitre_ffe_revb,cell_area_um2,827826
mitre_ffe_revb,core_area_um2,5.61643e+06
mitre_ffe_revb,die_area_um2,5.72001e+06
mitre_ffe_revb,excepted_endpoints,1866
mitre_ffe_revb,exceptions,11
mitre_ffe_revb,hold_slack_ns,0.100682
mitre_ffe_revb,max_delays_ns,63.333
mitre_ffe_revb,period_ns,13.333
mitre_ffe_revb,power_mw,131.842
mitre_ffe_revb,setup_slack_ns,0.184785
mitre_ffe_revb,synth_cells,43517
mitre_ffe_revb,timed_endpoints,77914
mitre_ffe_revb,wire_length_um,2.96212e+06
mitre_ffe_revc,bench_stack_overhead_cycles,454
mitre_ffe_revc,bench_tile_interval_cycles,384
mitre_ffe_revc,cell_area_um2,827826
mitre_ffe_revc,core_area_um2,5.61643e+06
mitre_ffe_revc,die_area_um2,5.72001e+06
mitre_ffe_revc,excepted_endpoints,1866
mitre_ffe_revc,exceptions,11
mitre_ffe_revc,hold_slack_ns,0.100682
mitre_ffe_revc,max_delays_ns,63.333
mitre_ffe_revc,period_ns,13.333
mitre_ffe_revc,power_mw,132.004
mitre_ffe_revc,setup_slack_ns,0.184738
mitre_ffe_revc,synth_cells,42788
mitre_ffe_revc,timed_endpoints,77914
mitre_ffe_revc,wire_length_um,2.98922e+06
