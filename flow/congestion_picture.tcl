# Die picture for the congestion map

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Draw exactly the die box, so that pixels scale linearly to microns.
set die [[ord::get_db_block] getDieArea]
set area {}
foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $coordinate]
}
puts "congestion picture: die $area um"
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(PICTURE)
