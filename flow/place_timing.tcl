# Timing after placement

source [file dirname [info script]]/load.tcl
load_constraints
set reports $::env(REPORT_DIR)

# every endpoint constrained
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "timing: the constraints leave endpoints untimed, see the log"
}

# setup at the slow corner, clocks ideal
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -max -digits 3 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/place_paths.rpt

# SRAM reads in the half cycle after the falling edge
report_checks -path_delay max -through [get_pins -hierarchical *u_macro/dout*] -group_path_count 5 \
  -sort_by_slack -digits 3 > $reports/place_sram_reads.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt
report_design_area
