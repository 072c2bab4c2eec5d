# Final database of revision A1 from its routed DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# Mark the spares, their tie nets and the revision ties as A0 did
set cells 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if {([string match spare_* $name] && ![string match *sdfrtp* $master])
      || [string match u_ahb.g_revision*u_revision_tie.u_cell $name]} {
    $instance setDoNotTouch 1
    incr cells
  }
}
set nets 0
foreach net [$block getNets] {
  if {[regexp {^spare_.*_[ab]_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
    incr nets
  }
}
puts "finish: dont_touch on $cells cells and $nets tie nets"
check_placement

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
