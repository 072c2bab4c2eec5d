# Placement picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# cells, macros and pins, without the grid and the rows
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(PICTURE)
