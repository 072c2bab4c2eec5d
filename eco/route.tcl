# Route of the nets that the ECO touched

set both_corners 1
source [file dirname [info script]]/../flow/load.tcl
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(OUTPUT_DB)]]

# nets that the step before listed
set touched [dict create]
foreach file $::env(ECO_CHANGES) {
  set input [open $file]
  while {[gets $input name] >= 0} {
    dict set touched $name 1
  }
  close $input
}

# take their wires off and route them again, globally and then in detail
global_route -start_incremental
set removed 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "route: [dict size $touched] nets listed, wires of $removed taken off"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports/${stage}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

# every signal net with a load has a wire
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "route: $open_nets nets without a wire"

# save, and stop on a violation or a net that the router left
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
if {$violations > 0 || $open_nets > 0} {
  error "route: $violations violations and $open_nets nets without a wire left"
}
