# Fill and final views

source [file dirname [info script]]/load.tcl

# fill the rows that are left
filler_placement $fill_cells
global_connect
check_placement

# final database, DEF and netlist
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
