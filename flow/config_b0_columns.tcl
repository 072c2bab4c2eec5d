# Settings of revision B0, arrangement in columns

source [file join [file dirname [file normalize [info script]]] config_b0.tcl]

# floorplan
# Eight turned macros in four columns of two. West to east: the input
# channel, TB0 and TB3 reading east, the first lane channel, TB1 and TB4
# reading west, the write channel, TB2 and TB5 reading east, the second lane
# channel, CM0 and CM1 reading west, and the output strip.
set macro_arrangement columns

# The columns and channels need 2,156.16 um of width before the lane
# channels, which take 410 and 455 um by the band rule, so 3,021.16 um in
# all. At 1.4:1 (2,559.44 x 1,827.84 um) the lane channels get 191.12 and
# 211.36 um. The narrowest core on the site and row grid that holds them
# at 60% is 3,022.66 x 1,547.68 um (6,571 sites by 569 rows, 1.95:1).
set core_width 3022.66
set core_height 1547.68

# The input channel holds the input logic and TB0's and TB3's write sides,
# as A0's outer channel holds one row's write sides. The write channel
# holds two write sides in 120 um, two halos and the 80 um that the input
# channel has beyond its halo. The output strip starts at the coefficient
# column's halo.
set input_channel 100.0
set write_channel 120.0
set output_strip 250.0

# The south channel holds the trunk's 50 um corridor and a row of spare
# clusters above it. The north channel keeps about 33 um, enough for one row
# of clusters beyond the halo, so that no cell there is out of a spare's
# reach.
set south_channel 86.0

# placement
# B0's regions for the deconvolution stage and the adaptation unit are drawn
# on the lane bands of arrangement (a), so the columns form goes without them.
unset -nocomplain deconv_length adapt_east
