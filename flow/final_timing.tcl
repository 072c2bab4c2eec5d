# Timing of the routed block

set both_corners 1
source [file dirname [info script]]/load.tcl
source $flow_dir/clock_figures.tcl
set ::clock_tree_built 1
set reports $::env(REPORT_DIR)

# Read the parasitics before the constraints, because the SDC picks the
# register that the port budgets count from by the clock arrivals as it is
# read. The slow scenes take the SPEF of the maximum rules and the fast ones
# that of the minimum rules, both extracted by make from the routed DEF.
foreach {scene mode libraries rules} {slow func LIBS max fast func FAST_LIBS min \
    shift_slow shift LIBS max shift_fast shift FAST_LIBS min} {
  set_mode $mode
  define_scene $scene -mode $mode -liberty $::env($libraries)
  read_spef -corner $scene $::env(SPEF_DIR)/final_$rules.spef
}
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func

# Read the parasitics again, so that the loads that the SDC sets on the
# outputs are timed.
foreach {scene rules} {slow max fast min shift_slow max shift_fast min} {
  read_spef -corner $scene $::env(SPEF_DIR)/final_$rules.spef
}

# every endpoint constrained
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "timing: the constraints leave endpoints untimed, see the log"
}

# slack at each corner
set summary [open $reports/final_wns.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
  foreach side {max min} {
    set line [format "%s %s: worst %.3f ns, total %.3f ns" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
    puts $line
    puts $summary $line
  }
}
close $summary

# SRAM clock pins and the registers that take their read data
set macro_ports {}
foreach bank $trace_banks {
  lappend macro_ports $bank.u_macro/clk1 $bank.p1_rdata*
}
foreach cm $coefficient_macros {
  lappend macro_ports u_coef.$cm.u_macro/clk1 u_coef.$cm.p1_rdata*
  lappend macro_ports u_coef.$cm.u_macro/clk0 u_coef.$cm.p0_rdata*
}
report_clock_figures clk_core {slow fast} $macro_ports $reports/final_clock.rpt

# paths and limits
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/final_hold.rpt
report_checks -path_delay max -through [get_pins -hierarchical *u_macro/dout*] -group_path_count 5 \
  -sort_by_slack -digits 3 > $reports/final_sram_reads.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_clock_skew > $reports/final_skew.rpt
report_design_area
