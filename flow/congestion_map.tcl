# Congestion map at global route

set both_corners 1
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set congestion_report $::env(CONGESTION_REPORT)
set congestion_table $::env(CONGESTION_TABLE)
file delete -force $congestion_report $congestion_table

# The hook asks the router where the design is crowded, from a route with
# the global route stage's iterations, and writes the table itself. Without
# it the table holds the gcells that still overflow after such a route.
if {[info exists ::env(CONGESTION_HOOK)]} {
  source $::env(CONGESTION_HOOK)
} else {
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_report -verbose
  set table [open $congestion_table w]
  puts $table "# x1 y1 x2 y2 usage layer"
  if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set usage ""
    while {[gets $report line] >= 0} {
      if {[regexp {capacity:\s*([0-9.]+)\s+usage:\s*([0-9.]+)} $line -> capacity used] && $capacity > 0} {
        set usage [format %.1f [expr {100.0 * $used / $capacity}]]
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]
                && $usage ne ""} {
        puts $table "$x1 $y1 $x2 $y2 $usage $layer"
        set usage ""
      }
    }
    close $report
  }
  close $table
}

# count the rows
set rows 0
set table [open $congestion_table]
while {[gets $table line] >= 0} {
  if {![string match #* $line] && [llength $line] == 6} {
    incr rows
  }
}
close $table
puts "congestion map: $rows crowded places in $congestion_table"
