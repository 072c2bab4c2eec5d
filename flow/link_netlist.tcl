# Linked database of a synthesized netlist

# views and netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach liberty $::env(LIBS) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# The logic checks of sign-off read the netlist from a DEF, because the
# sign-off command's OpenROAD reads no database of a newer schema. The block
# is not placed, so neither file has a die or rows.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
