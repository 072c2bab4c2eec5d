# Decap and detailed route

set both_corners 1
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_constraints
set reports $::env(REPORT_DIR)
read_guides [file rootname $::env(INPUT_DB)].guide

# Add decap where the static drop is highest, before the wires take the room
# that later cells would break the spacing to.
analyze_power_grid -net $power_net
insert_decap -target_cap $decap_target -cells $decap_cells -net $power_net
global_connect

# route signals on met1 to met4
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"
check_antennas -report_file $reports/route_antennas.rpt

# save, and stop on a violation that the router left
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
if {$violations > 0} {
  error "route: $violations violations left"
}
