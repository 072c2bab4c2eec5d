name,figure,value
xtc,bench_event_cycles,8449
xtc,cell_area_um2,653647
xtc,core_area_um2,6.23726e+06
xtc,die_area_um2,6.34473e+06
xtc,events_per_s,9765.45
xtc,excepted_endpoints,436
xtc,exceptions,49
xtc,hold_slack_ns,0.123928
xtc,max_delays_ns,12
xtc,period_ns,12.12
xtc,power_mw,108.472
xtc,setup_slack_ns,0.893298
xtc,synth_cells,42567
xtc,timed_endpoints,55645
xtc,wire_length_um,3.4526e+06
xtc_a1,bench_event_cycles,8449
xtc_a1,cell_area_um2,653812
xtc_a1,core_area_um2,6.23726e+06
xtc_a1,die_area_um2,6.34473e+06
xtc_a1,events_per_s,9765.45
xtc_a1,excepted_endpoints,436
xtc_a1,exceptions,49
xtc_a1,hold_slack_ns,0.149597
xtc_a1,max_delays_ns,12
xtc_a1,period_ns,12.12
xtc_a1,power_mw,109.571
xtc_a1,setup_slack_ns,0.808885
xtc_a1,synth_cells,42332
xtc_a1,timed_endpoints,55649
xtc_a1,wire_length_um,3.45522e+06
xtc_b0,bench_event_cycles,8449
xtc_b0,cell_area_um2,648606
xtc_b0,core_area_um2,4.67795e+06
xtc_b0,die_area_um2,4.77473e+06
xtc_b0,events_per_s,9765.45
xtc_b0,excepted_endpoints,436
xtc_b0,exceptions,49
xtc_b0,hold_slack_ns,0.106298
xtc_b0,max_delays_ns,12
xtc_b0,period_ns,12.12
xtc_b0,power_mw,108.023
xtc_b0,setup_slack_ns,0.702379
xtc_b0,synth_cells,42062
xtc_b0,timed_endpoints,55804
xtc_b0,wire_length_um,3.26019e+06
xtc_eco,bench_event_cycles,8449
xtc_eco,cell_area_um2,653812
xtc_eco,core_area_um2,6.23726e+06
xtc_eco,die_area_um2,6.34473e+06
xtc_eco,events_per_s,9765.45
xtc_eco,excepted_endpoints,436
xtc_eco,exceptions,49
xtc_eco,hold_slack_ns,0.149597
xtc_eco,max_delays_ns,12
xtc_eco,period_ns,12.12
xtc_eco,power_mw,109.57
xtc_eco,setup_slack_ns,0.808934
xtc_eco,synth_cells,42567
xtc_eco,timed_endpoints,55645
xtc_eco,wire_length_um,3.45334e+06
