name,figure,value
mitre_ffe,bench_stack_overhead_cycles,454
mitre_ffe,bench_tile_interval_cycles,384
mitre_ffe,cell_area_um2,814359
mitre_ffe,core_area_um2,5.61643e+06
mitre_ffe,die_area_um2,5.72001e+06
mitre_ffe,excepted_endpoints,1806
mitre_ffe,exceptions,11
mitre_ffe,hold_slack_ns,0.098533
mitre_ffe,max_delays_ns,63.333
mitre_ffe,period_ns,13.333
mitre_ffe,power_mw,135.054
mitre_ffe,setup_slack_ns,0.239099
mitre_ffe,synth_cells,43034
mitre_ffe,timed_endpoints,77634
mitre_ffe,wire_length_um,2.86893e+06
mitre_ffe_revb,bench_stack_overhead_cycles,454
mitre_ffe_revb,bench_tile_interval_cycles,384
mitre_ffe_revb,cell_area_um2,818360
mitre_ffe_revb,core_area_um2,5.61643e+06
mitre_ffe_revb,die_area_um2,5.72001e+06
mitre_ffe_revb,excepted_endpoints,1866
mitre_ffe_revb,exceptions,11
mitre_ffe_revb,hold_slack_ns,0.098257
mitre_ffe_revb,max_delays_ns,63.333
mitre_ffe_revb,period_ns,13.333
mitre_ffe_revb,power_mw,131.123
mitre_ffe_revb,setup_slack_ns,0.23889
mitre_ffe_revb,synth_cells,43517
mitre_ffe_revb,timed_endpoints,77778
mitre_ffe_revb,wire_length_um,2.94109e+06
