# Worst paths of the data flow

# A placed database is timed with ideal clocks on placement parasitics, a
# globally routed one with its clock tree on global routes. The routes are
# built again, because a guide file gives the router no parasitics.
set stage $::env(FIGURES_STAGE)
if {$stage eq "groute"} {
  set both_corners 1
}
source [file dirname [info script]]/load.tcl
if {$stage eq "groute"} {
  set ::clock_tree_built 1
}
load_constraints

# parasitics of the stage
if {$stage eq "groute"} {
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 3

# Report the worst setup path of each group, and fail where a group matches
# no path, so that a renamed register never reads as a pass.
set lane_inputs [get_pins -quiet u_lanes.*/D]
set groups [list \
  "SRAM read data" [list -through [get_pins -quiet -hierarchical *u_macro/dout*]] \
  "trace broadcast" [list -from [get_cells -quiet u_tb*.p1_*] -to $lane_inputs] \
  "coefficient broadcast" [list -from [get_cells -quiet u_coef.u_cm*.p1_*] -to $lane_inputs] \
  "broadcast to the lanes" [list -from [get_cells -quiet u_lanes.broadcast*] -to [get_pins -quiet u_lanes.g_lane*/D]] \
  "cross-lane sum" [list -to [get_pins -quiet u_xsum.*/D]]]
set report [open $::env(FIGURES_REPORT) w]
set missing 0
foreach {name options} $groups {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
  if {[llength $ends] == 0} {
    puts "figures: $name: no path"
    puts $report "$name\tno path"
    incr missing
    continue
  }
  set end [lindex $ends 0]
  set line [format "%s\t%.3f\t%s\t%s" $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  puts "figures: $line"
  puts $report $line
}
close $report
if {$missing} {
  error "figures: $missing groups match no path"
}
