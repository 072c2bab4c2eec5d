# Clock tree options of laypnr

# Let the inner levels of the tree be slow as long as the leaves stay sharp.
# Fewer levels then keep the insertion delay down.
set cts_options [list -max_slew $cts_max_slew -max_sink_slew $cts_leaf_slew]
