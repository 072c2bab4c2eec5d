# Global placement

source [file dirname [info script]]/load.tcl
load_constraints

# timing-driven placement, clocks still ideal
global_placement -timing_driven -density $place_density

# save
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(OUTPUT_DB)
