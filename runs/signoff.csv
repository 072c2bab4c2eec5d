name,figure,value
xtc,bench_event_cycles,8449
xtc,cell_area_um2,620205
xtc,core_area_um2,6.23726e+06
xtc,die_area_um2,6.34473e+06
xtc,events_per_s,9765.45
xtc,excepted_endpoints,436
xtc,exceptions,49
xtc,hold_slack_ns,0.102433
xtc,max_delays_ns,12
xtc,period_ns,12.12
xtc,power_mw,136.471
xtc,setup_slack_ns,0.951846
xtc,synth_cells,41851
xtc,timed_endpoints,54721
xtc,wire_length_um,3.29669e+06
