# Design and timing set-up of each stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/scan_cells.tcl
set_thread_count $::env(THREADS)

# libraries at the slow corner
foreach liberty $::env(LIBS) {
  read_liberty $liberty
}

# previous stage or the netlist
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# constraints, with on-chip variation, and the wire model of the timed stages
proc load_constraints {} {
  read_sdc $::env(SDC)
  source $::env(RC_FILE)
}
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
