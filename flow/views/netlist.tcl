# Netlist of the block

if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source [file dirname [file dirname [file normalize [info script]]]]/config.tcl
}
read_db $::env(VIEW_DB)

# Leave the fill cells out. They have neither function nor devices.
if {$::env(VIEW_SUPPLY_PINS)} {
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(VIEW_NETLIST)
} else {
  write_verilog -remove_cells $fill_cells $::env(VIEW_NETLIST)
}
