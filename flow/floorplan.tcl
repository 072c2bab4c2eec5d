# Floorplan of xtc

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set database_units [$block getDefUnits]
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite unithd]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($database_units)}]
set row_height [expr {[$site getHeight] / double($database_units)}]

# Keep the REVISION ties and their nets as they are in every stage, so that a
# later revision flips a bit at its tie cell by metal alone.
set ties {}
foreach instance [$block getInsts] {
  if {[string match $revision_ties [string map {\\ ""} [$instance getName]]]} {
    lappend ties $instance
  }
}
if {[llength $ties] != $revision_bits} {
  error "floorplan: [llength $ties] REVISION ties found, $revision_bits expected"
}
foreach tie $ties {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
}

# measure cells with their scan twins
set cell_area 0.0
set macros {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getName] eq $sram_master} {
    lappend macros $instance
    set macro_area [expr {[$master getWidth] * [$master getHeight] / double($database_units) ** 2}]
    continue
  }
  if {![sync_first_stage [$instance getName]] && [set twin [scan_twin $master]] ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($database_units) ** 2}]
}
if {[llength $macros] != 8} {
  error "floorplan: expected 8 SRAM macros, found [llength $macros]"
}
set macros_total [expr {8 * $macro_area}]
puts [format "floorplan: std cells with scan %.0f um2, SRAMs %.0f um2" $cell_area $macros_total]

# take the fixed outline and report the utilization it gives
set margin_x $core_margin_x
set margin_y $core_margin_y
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: core $core_width x $core_height is off the site grid"
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macros_total) / ($core_width * $core_height)}]]

# find the macros by instance name
proc find_macro {name} {
  set found {}
  foreach instance $::macros {
    if {[regexp "(^|\[./\])${name}\[./\]u_macro\$" [$instance getName]]} {
      lappend found $instance
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

# Top edges sit a fixed offset above the 6.9 um grid, where the SRAM pins were seen to route.
proc snap_top {top} {
  set grid $::macro_top_grid
  return [expr {$grid * round(($top - $::macro_top_offset) / $grid) + $::macro_top_offset}]
}

proc snap_site {x} {
  return [expr {$::site_width * ceil($x / $::site_width - 1e-9)}]
}

set sram_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($database_units)}]
set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($database_units)}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# columns of trace banks, then the coefficient column
set column_x [snap_site [expr {$core_left + $macro_halo}]]
set bank_columns {}
for {set column 0} {$column < 3} {incr column} {
  lappend bank_columns $column_x
  set column_x [snap_site [expr {$column_x + $sram_width + $macro_spacing}]]
}
set coefficient_x $column_x
set macros_right [expr {$coefficient_x + $sram_height + $macro_halo}]

# rows of trace banks, port 1 toward the centre channel
set south_top [snap_top [expr {$core_bottom + $outer_channel + $sram_height}]]
set south_bottom [expr {$south_top - $sram_height}]
set north_top [snap_top [expr {$core_top - $outer_channel}]]
set north_bottom [expr {$north_top - $sram_height}]
set centre_channel [expr {$north_bottom - $south_top}]

# coefficient macros stacked about the centre line
set coefficient_gap $macro_spacing
if {[info exists coefficient_spacing]} {
  set coefficient_gap $coefficient_spacing
}
set centre_y [expr {($south_top + $north_bottom) / 2.0}]
set cm1_top [snap_top [expr {$centre_y + $coefficient_gap / 2.0 + $sram_width}]]
set cm1_bottom [expr {$cm1_top - $sram_width}]

# The turned macros' met4 rings run parallel to the met5 straps. A whole number of
# strap pitches between the two keeps one strap pair on the ring of each.
set cm0_bottom [expr {$cm1_bottom - $met5_strap_pitch * ceil(($sram_width + $coefficient_gap) / $met5_strap_pitch)}]
set cm0_top [expr {$cm0_bottom + $sram_width}]

# The columns form takes the place of the rows above.
if {[info exists macro_arrangement] && $macro_arrangement eq "columns"} {
  # Columns of two turned macros, each column with its read side and
  # orientation. R270 puts port 1's read data on the east side, R90 on the
  # west side, and port 0's data on the side opposite.
  set macro_columns [list \
    [lindex $trace_banks 0] [lindex $trace_banks 3] R270 \
    [lindex $trace_banks 1] [lindex $trace_banks 4] R90 \
    [lindex $trace_banks 2] [lindex $trace_banks 5] R270 \
    [lindex $coefficient_macros 0] [lindex $coefficient_macros 1] R90]

  # first and last columns from the input channel and the output strip
  set first_x [snap_site [expr {$core_left + $input_channel}]]
  set last_x [expr {$site_width * floor(($core_right - $output_strip - $macro_halo - $sram_height) / $site_width + 1e-9)}]

  # Share the width left between the two lane channels as the band rule
  # does, so that both fall short together.
  set lane_width [expr {$last_x - $first_x - 3 * $sram_height - $write_channel}]
  set first_share [expr {2 * $lane_band_min / (3 * $lane_band_min + $coefficient_band_min)}]
  set second_x [snap_site [expr {$first_x + $sram_height + $first_share * $lane_width}]]
  set third_x [snap_site [expr {$second_x + $sram_height + $write_channel}]]
  set column_xs [list $first_x $second_x $third_x $last_x]
  puts [format "floorplan: columns at %.2f %.2f %.2f %.2f um, lane channels %.2f and %.2f um, write channel %.2f um" \
    {*}$column_xs [expr {$second_x - $first_x - $sram_height}] [expr {$last_x - $third_x - $sram_height}] \
    [expr {$third_x - $second_x - $sram_height}]]

  # The met4 rings of turned macros run parallel to the met5 straps, so the
  # upper row stands a whole number of strap pitches above the lower one.
  set row_pitch [expr {$met5_strap_pitch * ceil(($sram_width + $macro_spacing) / $met5_strap_pitch)}]
  set upper_top [snap_top [expr {$core_bottom + $south_channel + $row_pitch + $sram_width}]]
  set upper_bottom [expr {$upper_top - $sram_width}]
  set lower_bottom [expr {$upper_bottom - $row_pitch}]

  # check the columns against the core before placing anything
  set width_needed [expr {$input_channel + 4 * $sram_height + $write_channel + $macro_halo + $output_strip}]
  puts [format "floorplan: macro width needed %.2f um of %.2f um before the lane channels" $width_needed $core_width]
  if {$lane_width < 2 * $macro_spacing} {
    error [format "floorplan: core too narrow, four columns with their channels need %.2f um, the core is %.2f um wide" \
      [expr {$width_needed + 2 * $macro_spacing}] $core_width]
  }
  if {$lower_bottom - $macro_halo < $core_bottom || $upper_top + $macro_halo > $core_top} {
    error [format "floorplan: core too low for the columns, %.2f um needed, %.2f um high" \
      [expr {$upper_top - $lower_bottom + 2 * $macro_halo}] $core_height]
  }
} else {
  # check the arrangement against the core before placing anything
  set width_needed [expr {$macros_right - $core_left}]
  puts [format "floorplan: macro width needed %.2f um of %.2f um" $width_needed $core_width]
  if {$macros_right > $core_right} {
    error [format "floorplan: core too narrow, three trace banks and the coefficient column with halos and spacing need %.2f um, the core is %.2f um wide" \
      $width_needed $core_width]
  }
  if {$centre_channel < $macro_spacing} {
    error [format "floorplan: core too low, centre channel of %.2f um is under the %.2f um spacing" \
      $centre_channel $macro_spacing]
  }
  if {$cm0_bottom - $macro_halo < $core_bottom || $cm1_top + $macro_halo > $core_top} {
    error [format "floorplan: core too low for the coefficient column, %.2f um needed, %.2f um high" \
      [expr {$cm1_top - $cm0_bottom + 2 * $macro_halo}] $core_height]
  }
  if {$south_bottom - $core_bottom < $macro_halo || $core_top - $north_top < $macro_halo} {
    error "floorplan: outer channel narrower than the halo"
  }
}

# outline and rows
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# place the trace banks and coefficient macros
if {[info exists macro_arrangement] && $macro_arrangement eq "columns"} {
  foreach {lower upper orientation} $macro_columns column $column_xs {
    place_macro -macro_name [[find_macro $lower] getName] -location [list $column $lower_bottom] -orientation $orientation -exact
    place_macro -macro_name [[find_macro $upper] getName] -location [list $column $upper_bottom] -orientation $orientation -exact
  }
} else {
  foreach south [lrange $trace_banks 0 2] north [lrange $trace_banks 3 5] column $bank_columns {
    place_macro -macro_name [[find_macro $south] getName] -location [list $column $south_bottom] -orientation R0 -exact
    place_macro -macro_name [[find_macro $north] getName] -location [list $column $north_bottom] -orientation MX -exact
  }
  lassign $coefficient_macros cm0 cm1
  place_macro -macro_name [[find_macro $cm0] getName] -location [list $coefficient_x $cm0_bottom] -orientation R90 -exact
  place_macro -macro_name [[find_macro $cm1] getName] -location [list $coefficient_x $cm1_bottom] -orientation R90 -exact
}
foreach instance $macros {
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  puts [format "floorplan: %-28s %-4s %9.2f %9.2f %9.2f %9.2f" [$instance getName] [$instance getOrient] \
    [expr {[$box xMin] / double($database_units)}] [expr {[$box yMin] / double($database_units)}] \
    [expr {[$box xMax] / double($database_units)}] [expr {[$box yMax] / double($database_units)}]]
}

# Sides of each placed macro, from its pins: the read side holds port 1's
# read data, a control side holds a chip select and no data.
proc macro_box {instance} {
  set box [$instance getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::database_units)}}]
}

proc macro_sides {instance} {
  lassign [macro_box $instance] x1 y1 x2 y2
  set sides [dict create]
  foreach iterm [$instance getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" && ![string match csb* $pin]} {
      continue
    }
    lassign [lmap value [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] [[$iterm getBBox] xMax] [[$iterm getBBox] yMax]] \
      {expr {$value / double($::database_units)}}] px1 py1 px2 py2
    foreach {side distance} [list west [expr {$px1 - $x1}] east [expr {$x2 - $px2}] south [expr {$py1 - $y1}] north [expr {$y2 - $py2}]] {
      if {$distance < 1.0} {
        dict lappend sides $side $pin
      }
    }
  }
  set read ""
  set control {}
  dict for {side pins} $sides {
    if {[lsearch -glob $pins dout1*] >= 0} {
      set read $side
    } elseif {[lsearch -glob $pins csb*] >= 0 && [lsearch -glob $pins d*] < 0} {
      lappend control $side
    }
  }
  return [list $read $control]
}

# Space in front of one side of a macro, over the side's span: the nearest
# other macro that the span meets, or the core edge. Returns gap, macro, its
# facing side.
proc space_in_front {instance side} {
  lassign [macro_box $instance] x1 y1 x2 y2
  set opposite [dict get {west east east west south north north south} $side]
  switch $side {
    west {set gap [expr {$x1 - $::core_left}]}
    east {set gap [expr {$::core_right - $x2}]}
    south {set gap [expr {$y1 - $::core_bottom}]}
    north {set gap [expr {$::core_top - $y2}]}
  }
  set nearest ""
  foreach other $::macros {
    if {$other eq $instance} {
      continue
    }
    lassign [macro_box $other] ox1 oy1 ox2 oy2
    if {$side in {west east} && ($oy2 <= $y1 || $oy1 >= $y2)} {
      continue
    }
    if {$side in {south north} && ($ox2 <= $x1 || $ox1 >= $x2)} {
      continue
    }
    switch $side {
      west {set distance [expr {$x1 - $ox2}]}
      east {set distance [expr {$ox1 - $x2}]}
      south {set distance [expr {$y1 - $oy2}]}
      north {set distance [expr {$oy1 - $y2}]}
    }
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  return [list $gap $nearest $opposite]
}

proc macro_label {instance} {
  regexp {(u_[a-z]+[0-9])\.u_macro$} [$instance getName] -> label
  return $label
}

# Band rule: each trace bank's read side needs room for its read registers
# and its lane pair, shared with a bank that faces it, and more where it
# faces a coefficient macro, whose broadcast registers stand in front of it.
if {[info exists lane_band_min]} {
  set coefficient_instances [lmap name $coefficient_macros {find_macro $name}]
  set short 0
  foreach name $trace_banks {
    set bank [find_macro $name]
    lassign [macro_sides $bank] read_side control_sides
    lassign [space_in_front $bank $read_side] gap facing facing_side
    set needed $lane_band_min
    set what "core edge"
    if {$facing ne ""} {
      lassign [macro_sides $facing] facing_read facing_control
      if {$facing in $coefficient_instances} {
        set needed [expr {$lane_band_min + $coefficient_band_min}]
        set what "coefficient macro [macro_label $facing]"
      } elseif {$facing_read eq $facing_side} {
        set needed [expr {2 * $lane_band_min}]
        set what "read side of [macro_label $facing]"
      } else {
        set what "[macro_label $facing]"
      }
    }
    set verdict [expr {$gap + 1e-6 >= $needed ? "ok" : "SHORT"}]
    puts [format "floorplan: band %-5s read side %-5s %7.2f um to the %s, %7.2f um needed, %s" \
      $name $read_side $gap $what $needed $verdict]
    if {$verdict ne "ok"} {
      incr short
    }
  }
  if {$short} {
    error "floorplan: $short lane bands are short of the band rule"
  }
}

# Where control sides of two macros face each other, their pins need every
# track of the gap: no cell stands there, so the gap is blocked and its taps
# go after tapping.
set control_gaps {}
if {[info exists block_control_gaps] && $block_control_gaps} {
  foreach instance $macros {
    lassign [macro_sides $instance] read_side control_sides
    foreach side $control_sides {
      lassign [space_in_front $instance $side] gap facing facing_side
      if {$facing eq "" || [string compare [$instance getName] [$facing getName]] > 0} {
        continue
      }
      lassign [macro_sides $facing] facing_read facing_control
      if {$facing_side ni $facing_control} {
        continue
      }
      lassign [macro_box $instance] x1 y1 x2 y2
      lassign [macro_box $facing] fx1 fy1 fx2 fy2
      if {$side in {west east}} {
        set box [list [expr {min($x2, $fx2)}] [expr {max($y1, $fy1)}] [expr {max($x1, $fx1)}] [expr {min($y2, $fy2)}]]
      } else {
        set box [list [expr {max($x1, $fx1)}] [expr {min($y2, $fy2)}] [expr {min($x2, $fx2)}] [expr {max($y1, $fy1)}]]
      }
      # Widen the box to whole rows and sites, so that no row is left with a
      # sliver of the gap in it, where cells would stand without a tap.
      lassign $box bx1 by1 bx2 by2
      set bx1 [expr {$core_left + $site_width * floor(($bx1 - $core_left) / $site_width + 1e-6)}]
      set bx2 [expr {$core_left + $site_width * ceil(($bx2 - $core_left) / $site_width - 1e-6)}]
      set by1 [expr {$core_bottom + $row_height * floor(($by1 - $core_bottom) / $row_height + 1e-6)}]
      set by2 [expr {$core_bottom + $row_height * ceil(($by2 - $core_bottom) / $row_height - 1e-6)}]
      set box [list $bx1 $by1 $bx2 $by2]
      lappend control_gaps $box
      puts [format "floorplan: control gap %s %s to %s %s, %9.2f %9.2f %9.2f %9.2f" \
        [macro_label $instance] $side [macro_label $facing] $facing_side {*}$box]
    }
  }
}

# Take the rows out of the control gaps before tapping, so that the rows
# beside a gap get the taps of row ends instead of losing a neighbour's.
foreach box $control_gaps {
  lassign [lmap value $box {expr {round($value * $database_units)}}] gx1 gy1 gx2 gy2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $gx1 || [$row_box xMin] >= $gx2 || [$row_box yMax] <= $gy1 || [$row_box yMin] >= $gy2} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set name [$row getName]
    set x1 [$row_box xMin]
    set x2 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($gx1 - $x1) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x1 $y $orient HORIZONTAL $left_sites $step
    }
    set right_x [expr {$x1 + (($gx2 - $x1 + $step - 1) / $step) * $step}]
    set right_sites [expr {($x2 - $right_x) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $step
    }
  }
}

# cut rows under the halos and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# block the control gaps and take their taps out
proc remove_taps_in {box} {
  lassign $box bx1 by1 bx2 by2
  set removed 0
  foreach tap [$::block getInsts] {
    set box [$tap getBBox]
    if {[string match TAP_* [$tap getName]] && [$box xMax] / double($::database_units) > $bx1
        && [$box xMin] / double($::database_units) < $bx2
        && [$box yMax] / double($::database_units) > $by1
        && [$box yMin] / double($::database_units) < $by2} {
      odb::dbInst_destroy $tap
      incr removed
    }
  }
  return $removed
}
if {[llength $control_gaps]} {
  foreach box $control_gaps {
    create_blockage -region $box
  }
  puts "floorplan: [llength $control_gaps] control gaps without rows and blocked"
  file mkdir $::env(REPORT_DIR)
  set gap_file [open $::env(REPORT_DIR)/control_gaps.txt w]
  puts $gap_file "# gaps between facing control sides of macros, kept free of cells: x1 y1 x2 y2 in um"
  foreach box $control_gaps {
    puts $gap_file [format "%.2f %.2f %.2f %.2f" {*}$box]
  }
  close $gap_file
}

# ports by name, scalars first, then each bus from bit 0
proc ports {patterns} {
  set names {}
  foreach port [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
      }
    }
  }
  return [lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> bus_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> bus_b bit_b
    if {($bit_a eq "") != ($bit_b eq "")} {
      return [expr {$bit_a eq "" ? -1 : 1}]
    }
    if {$bus_a ne $bus_b} {
      return [string compare $bus_a $bus_b]
    }
    return [expr {$bit_a - $bit_b}]
  }}} $names]
}

# pins by edge, in bus order
set trace_input [ports tin_*]
set trace_output [ports tout_*]
set host [ports {h* irq}]
set scan [ports scan_*]
set corner [ports {clk_core rst_core_n}]
set grouped [concat $trace_input $trace_output $host $scan $corner]
foreach port [$block getBTerms] {
  if {[lsearch -exact $grouped [$port getName]] < 0} {
    error "floorplan: port [$port getName] has no edge"
  }
}

# The side pins span the columns' height in the columns form.
if {[info exists macro_arrangement] && $macro_arrangement eq "columns"} {
  set centre_low [expr {$lower_bottom + $macro_halo}]
  set centre_high [expr {$upper_top - $macro_halo}]
} else {
  set centre_low [expr {$south_top + $macro_halo}]
  set centre_high [expr {$north_bottom - $macro_halo}]
}
set_io_pin_constraint -pin_names $trace_input -region left:$centre_low-$centre_high
set_io_pin_constraint -pin_names $trace_output -region right:$centre_low-$centre_high
set_io_pin_constraint -pin_names $host -region top:[expr {$die_width * 0.25}]-[expr {$die_width * 0.75}]
set_io_pin_constraint -pin_names $scan -region bottom:[expr {$die_width * 0.25}]-[expr {$die_width * 0.75}]
set_io_pin_constraint -pin_names $corner -region bottom:[expr {$core_left}]-[expr {$core_left + 40}]
foreach group [list $trace_input $trace_output $host $scan $corner] {
  set_io_pin_constraint -group -order -pin_names $group
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# Keep spare cells off the core clock's trunk, which runs from clk_core along
# the south channel, up the gap between the first two south banks, along the
# foot of the centre channel and up to the middle of the core. Where the gaps
# between control sides are blocked, the trunk keeps out of them and runs up
# the west edge instead. The boxes go into the database for the spare stage
# and into a report for the spare check.
set half $spare_trunk_half_width
set clock_pin [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $database_units}]

# In the columns form the lane channels meet in the south channel, so the
# trunk runs east along it and ends at the foot of the write channel. A
# corridor up the write channel would leave no room for spare clusters there.
if {[info exists macro_arrangement] && $macro_arrangement eq "columns"} {
  set write_x [expr {($second_x + $sram_height + $third_x) / 2.0}]
  set trunk_boxes [list [list [expr {min($pin_x, $core_left)}] $core_bottom [expr {$write_x + $half}] \
    [expr {$core_bottom + 2 * $half}]]]
  lappend trunk_boxes {*}$control_gaps

  # The tree stage ends the trunk here rather than at the centre of the
  # leaves, which falls on a column in this form.
  odb::dbStringProperty_create $block clock_trunk_end [format "%.2f %.2f" $write_x [expr {$core_bottom + $half}]]
  puts [format "floorplan: trunk end %.2f %.2f" $write_x [expr {$core_bottom + $half}]]
} else {
  set gap_x [expr {[lindex $bank_columns 0] + $sram_width + $macro_spacing / 2.0}]
  set foot_y [expr {$south_top + $macro_halo}]
  set middle_x [expr {($core_left + $core_right) / 2.0}]
  set middle_y [expr {($core_bottom + $core_top) / 2.0}]
  if {[llength $control_gaps]} {
    set trunk_boxes [list \
      [list [expr {min($pin_x, $core_left)}] $core_bottom [expr {$core_left + 2 * $half}] [expr {$foot_y + 2 * $half}]] \
      [list $core_left $foot_y [expr {$middle_x + 2 * $half}] [expr {$foot_y + 2 * $half}]] \
      [list [expr {$middle_x - 4 * $half}] $foot_y [expr {$middle_x + 2 * $half}] [expr {$middle_y + 2 * $half}]]]
    lappend trunk_boxes {*}$control_gaps
  } else {
    set trunk_boxes [list \
      [list [expr {min($pin_x, $core_left) }] $core_bottom [expr {$gap_x + $half}] [expr {$core_bottom + 2 * $half}]] \
      [list [expr {$gap_x - $half}] $core_bottom [expr {$gap_x + $half}] [expr {$foot_y + 2 * $half}]] \
      [list [expr {$gap_x - $half}] $foot_y [expr {$middle_x + 2 * $half}] [expr {$foot_y + 2 * $half}]] \
      [list [expr {$middle_x - 4 * $half}] $foot_y [expr {$middle_x + 2 * $half}] [expr {$middle_y + 2 * $half}]]]

    # The trunk's gap is too narrow to hold a spare cluster beside it, so no
    # cell stands there, and its taps go. A logic cell in the gap would be out
    # of reach of any spare.
    set gap_box [list [expr {[lindex $bank_columns 0] + $sram_width}] $south_bottom [lindex $bank_columns 1] $south_top]
    create_blockage -region $gap_box
    set removed [remove_taps_in $gap_box]
    puts "floorplan: trunk gap blocked, $removed taps removed"
    lappend trunk_boxes $gap_box
  }
}
set keepout_text ""
foreach box $trunk_boxes {
  append keepout_text [format "%.2f %.2f %.2f %.2f\n" {*}$box]
  puts [format "floorplan: spare keep-out %9.2f %9.2f %9.2f %9.2f" {*}$box]
}
odb::dbStringProperty_create $block spare_keepouts $keepout_text
file mkdir $::env(REPORT_DIR)
set keepout_file [open $::env(REPORT_DIR)/spare_keepouts.txt w]
puts $keepout_file "# trunk corridor of clk_core, kept free of spare cells: x1 y1 x2 y2 in um"
puts -nonewline $keepout_file $keepout_text
close $keepout_file

# report and save
report_design_area
write_db $::env(OUTPUT_DB)
