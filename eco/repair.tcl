# Timing repair on the updated kit

set both_corners 1
source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/changes.tcl
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(OUTPUT_DB)]]

# Estimate every net from the raised layer values first, then time the frozen
# wires as extracted with the raised rules: the largest capacitance at the slow
# corner, the least at the fast one. Nets that the repair changes fall back to
# the estimate.
estimate_parasitics -placement
foreach {scene rules} [list slow $::env(RC_RULES_MAX) fast $::env(RC_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(SPEF_DIR)/${stage}_$scene.spef
}
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
  read_spef -corner $scene $::env(SPEF_DIR)/${stage}_$corner.spef
}

# slack and limits at each corner
proc report_state {file} {
  set output [open $file w]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      set line [format "%s %s: worst %.3f ns, total %.3f ns" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
        [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
      puts $line
      puts $output $line
    }
  }
  close $output
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_state $reports/${stage}_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout

# repair slew and load, scan_en and scan_mode included
set before [layout_state]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports [list $scan_enable_port $scan_mode_port]]
}
set_mode func
repair_design
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func

# Repair setup and hold of both modes at both corners. Logic is kept as it is,
# so that the frozen netlist and this one differ only by sizes and buffers.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells with every unchanged cell locked.
lassign $before cells_before
set locked {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$instance getMaster] getName]} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement
global_connect
write_changes $before [file rootname $::env(OUTPUT_DB)].changes repair

# reports
report_state $reports/${stage}_after.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/${stage}_hold.rpt
report_design_area

# save
write_db $::env(OUTPUT_DB)
