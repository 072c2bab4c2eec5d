# Placement picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# the whole die, so that pixels scale linearly to microns, where a mark is
# drawn over the picture afterwards
set area {}
if {[info exists ::env(PICTURE_DIE)]} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDefUnits]
  set area [list -area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]]
}

# cells, macros and pins, without the grid and the rows
save_image -width $::env(PICTURE_WIDTH) {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(PICTURE)
