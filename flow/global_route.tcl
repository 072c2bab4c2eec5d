# Global route, repair and antennas

set both_corners 1
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_constraints
set reports $::env(REPORT_DIR)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# route and time on the global routes
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes, then route again around the changes. Slew
# and load keep a margin, because sign-off's extraction of the detailed
# routes read one net 6 ps over the 0.75 ns slew limit at ss (run 25). Timing
# repair adds and sizes buffers of its own, which can break slew again (a
# clkbuf_1 on 195 um of met4 in run 26), so slew is repaired after it too.
# The scan ports are freed as in repair_design_with_scan_enable.
proc repair_slew_with_margin {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports [list $::scan_enable_port $::scan_mode_port]]
  }
  set_mode func
  repair_design -slew_margin 10 -cap_margin 10
  read_constraints
  estimate_parasitics -global_routing
}
repair_slew_with_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
free_loads_of_hold_delay
repair_slew_with_margin
detailed_placement
check_placement
global_connect
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose

# Protect gates on long nets, with room below the rule, because each later
# cure costs another detailed route.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
global_connect
check_antennas -report_file $reports/groute_antennas.rpt

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3 > $reports/groute_wns.rpt
report_worst_slack -min -digits 3 >> $reports/groute_wns.rpt
report_tns -max -digits 3 >> $reports/groute_wns.rpt
report_tns -min -digits 3 >> $reports/groute_wns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
report_design_area

# save
write_db $::env(OUTPUT_DB)
write_guides [file rootname $::env(OUTPUT_DB)].guide
