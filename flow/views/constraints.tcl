# Constraints of one mode, written out

# every corner of the views, each with its cells, the SRAMs and its parasitics
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(VIEW_LIB_$corner)
  read_liberty -corner $corner $::env(VIEW_MACRO_LIB)
}
read_db $::env(VIEW_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

# The port budgets count from the mean clock arrival of the routed tree, so
# the constraints are read with the tree marked as built and its wires known.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set written $::env(VIEW_OUTPUT).written
write_sdc -digits 4 $written

# Drop the library name from the driving cells and the list of libraries
# read, so that the file serves every corner.
set input [open $written]
set output [open $::env(VIEW_OUTPUT) w]
while {[gets $input line] >= 0} {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $output $line
}
close $input
close $output
file delete $written
