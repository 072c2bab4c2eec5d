# Timing model of the block at one corner

# Load this corner alone. With several corners loaded, every model gets the
# slow corner's clock-to-output.
read_liberty $::env(VIEW_LIB)
read_liberty $::env(VIEW_MACRO_LIB)
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Read constraints without set_driving_cell, whose cell would otherwise be
# counted into every arc of the model.
read_sdc $::env(VIEW_SDC)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEW_OUTPUT)
