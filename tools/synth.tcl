# Synthesis of xtc

set_thread_count $::env(THREADS)

# libraries, slow corner first and the macro last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(DONT_USE)

# cells withdrawn by the kit, where the design's settings name them
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
}
if {[info exists withdrawn_cells]} {
  set_dont_use $withdrawn_cells
}

# registers as written, for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$::env(SYNTH_SOURCES)
link_design
read_sdc -read_dir $::env(SDC_DIR) $::env(SYNTH_SDC)

# keep the clock gates of the RTL, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*"]

# keep the eight REVISION tie cells, so that each bit stays a cell of its own
set revision_ties [get_cells -hierarchical -filter "ref_name =~ *__conb_* && full_name =~ u_ahb.g_revision*"]
puts "revision ties: [llength $revision_ties] ([join [lmap tie $revision_ties {get_full_name $tie}] {, }])"
if {[llength $revision_ties] != 8} {
  error "expected 8 revision tie cells"
}
set_dont_touch $revision_ties

synthesize -stages $::env(SYNTH_DIR)/stages
report_results
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_design_area > $::env(SYNTH_DIR)/area.rpt
write_netlist $::env(SYNTH_DIR)/$::env(TOP).v
