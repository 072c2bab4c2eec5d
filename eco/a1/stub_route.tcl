# Routing of the patch's stubs and new nets beside held wiring

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set_thread_count $::env(THREADS)

# Keep the patch below met4, so that via3 and the masks above stay as they are
set_routing_layers -signal met1-met3
global_route -verbose

detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -bridge_antennas \
  -output_drc $::env(REPORT_DIR)/stub_route_drc.rpt -verbose 1
write_def $::env(ROUTED_DEF)
