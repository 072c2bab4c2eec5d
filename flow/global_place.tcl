# Global placement

source [file dirname [info script]]/load.tcl
load_constraints
set block [ord::get_db_block]
set database_units [$block getDefUnits]

proc microns {value} {
  return [expr {$value / double($::database_units)}]
}

proc box_of {instance} {
  set box [$instance getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# instances whose names, without escapes, match any pattern
proc instances {patterns} {
  set found {}
  foreach instance [$::block getInsts] {
    set name [string map {\\ ""} [$instance getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $instance
        break
      }
    }
  }
  return $found
}

proc macro {name} {
  set found [instances [list *$name.u_macro]]
  if {[llength $found] != 1} {
    error "place: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

# Span of a macro's pins of one bus along the edge that they sit on
proc pin_span {instance bus axis} {
  set ends {}
  foreach iterm [$instance getITerms] {
    if {[string match "$bus\\\[*" [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      if {$axis eq "x"} {
        lappend ends [microns [$box xMin]] [microns [$box xMax]]
      } else {
        lappend ends [microns [$box yMin]] [microns [$box yMax]]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
}

# units by register name
set units [dict create]
for {set bank 0} {$bank < 6} {incr bank} {
  set even [expr {2 * $bank}]
  set odd [expr {2 * $bank + 1}]
  dict set units read_tb$bank [list u_tb$bank.p1_*]
  dict set units lanes_tb$bank [list "u_lanes.g_lane\\\[$even\\\].*" "u_lanes.g_lane\\\[$odd\\\].*"]
}
foreach cm $coefficient_macros {
  dict set units read_$cm [list u_coef.$cm.p1_*]
  dict set units host_$cm [list u_coef.$cm.p0_*]
}
dict set units input {u_tin.*}
dict set units core_reset {u_rst_core.*}
dict set units fabric_reset {u_rst_fab.*}
if {[info exists deconv_length]} {
  dict set units output {u_tout.*}
  dict set units deconv {u_deconv.*}
} else {
  dict set units output {u_deconv.* u_tout.*}
}
if {[info exists adapt_east] && $adapt_east} {
  dict set units adapt {u_adapt.* u_divider.*}
}

# Add to each unit the logic whose fan-in cone ends at that unit's registers
# alone. Logic shared by several units stays free, so it settles between them.
set members [dict create]
set owners [dict create]
dict for {unit patterns} $units {
  set registers [instances $patterns]
  if {[llength $registers] == 0} {
    error "place: no register matches unit $unit ($patterns)"
  }
  dict set members $unit $registers
  set data_pins {}
  foreach register $registers {
    lappend data_pins {*}[get_pins -quiet "[$register getName]/D"]
  }
  foreach cell [get_fanin -to $data_pins -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [set instance [$block findInst $name]] eq "NULL"} {
      continue
    }
    if {![[$instance getMaster] isSequential]} {
      dict lappend owners $name $unit
    }
  }
}
dict for {name unit_list} $owners {
  set unit_list [lsort -unique $unit_list]
  if {[llength $unit_list] == 1} {
    dict lappend members [lindex $unit_list 0] [$block findInst $name]
  }
}

# Region that holds its members; other cells may still enter it
proc region {name box instances} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $::database_units)}] [expr {round($y1 * $::database_units)}] \
    [expr {round($x2 * $::database_units)}] [expr {round($y2 * $::database_units)}]
  foreach instance $instances {
    $region addInst $instance
  }
  puts [format "place: region %-10s %8.1f %8.1f %8.1f %8.1f %6d cells" $name {*}$box [llength $instances]]
}

if {[info exists macro_arrangement] && $macro_arrangement eq "columns"} {
  # Each turned bank's read registers along its port 1 pins, and its two
  # lanes against it in the lane channel that its read side faces
  for {set bank 0} {$bank < 6} {incr bank} {
    set instance [macro [lindex $trace_banks $bank]]
    lassign [box_of $instance] x1 y1 x2 y2
    lassign [pin_span $instance dout1 x] pin_west pin_east
    lassign [pin_span $instance dout1 y] pin_low pin_high
    if {$pin_west > ($x1 + $x2) / 2.0} {
      set read_low [expr {$x2 + $macro_halo}]
      set lanes_low [expr {$read_low + $read_band}]
    } else {
      set read_low [expr {$x1 - $macro_halo - $read_band}]
      set lanes_low [expr {$read_low - $lane_band}]
    }
    region read_tb$bank [list $read_low [expr {$pin_low - $read_margin}] [expr {$read_low + $read_band}] \
      [expr {$pin_high + $read_margin}]] [dict get $members read_tb$bank]
    region lanes_tb$bank [list $lanes_low $y1 [expr {$lanes_low + $lane_band}] $y2] [dict get $members lanes_tb$bank]
  }
} else {
  # Each bank's read registers along its port 1 pins, and its two lanes
  # against it in the centre channel
  for {set bank 0} {$bank < 6} {incr bank} {
    set instance [macro [lindex $trace_banks $bank]]
    lassign [box_of $instance] x1 y1 x2 y2
    lassign [pin_span $instance dout1 x] pin_low pin_high
    if {$bank < 3} {
      set read_low [expr {$y2 + $macro_halo}]
      set lanes_low [expr {$read_low + $read_band}]
    } else {
      set read_low [expr {$y1 - $macro_halo - $read_band}]
      set lanes_low [expr {$read_low - $lane_band}]
    }
    region read_tb$bank [list [expr {$pin_low - $read_margin}] $read_low [expr {$pin_high + $read_margin}] \
      [expr {$read_low + $read_band}]] [dict get $members read_tb$bank]
    region lanes_tb$bank [list $x1 $lanes_low $x2 [expr {$lanes_low + $lane_band}]] [dict get $members lanes_tb$bank]
  }
}

# the read registers of the coefficient macros west of their port 1 pins and
# east of their port 0 pins
foreach cm $coefficient_macros {
  set instance [macro $cm]
  lassign [box_of $instance] x1 y1 x2 y2
  lassign [pin_span $instance dout1 y] pin_low pin_high
  region read_$cm [list [expr {$x1 - $macro_halo - $read_band}] [expr {$pin_low - $read_margin}] \
    [expr {$x1 - $macro_halo}] [expr {$pin_high + $read_margin}]] [dict get $members read_$cm]
  lassign [pin_span $instance dout0 y] pin_low pin_high
  region host_$cm [list [expr {$x2 + $macro_halo}] [expr {$pin_low - $read_margin}] \
    [expr {$x2 + $macro_halo + $read_band}] [expr {$pin_high + $read_margin}]] [dict get $members host_$cm]
}

if {[info exists macro_arrangement] && $macro_arrangement eq "columns"} {
  # input in the channel west of the first column, output east of the
  # coefficient column, both over the columns' height
  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  lassign [box_of [macro [lindex $trace_banks 0]]] first_x1 columns_low first_x2 first_y2
  lassign [box_of [macro [lindex $trace_banks 3]]] upper_x1 upper_y1 upper_x2 columns_high
  region input [list $core_left $columns_low [expr {$first_x1 - $macro_halo}] $columns_high] [dict get $members input]
  lassign [box_of [macro [lindex $coefficient_macros 0]]] cm0_x1 cm0_y1 cm0_x2 cm0_y2
  lassign [box_of [macro [lindex $coefficient_macros 1]]] cm1_x1 cm1_y1 cm1_x2 cm1_y2
  region output [list [expr {$cm0_x2 + $macro_halo + $read_band}] $columns_low $core_right $columns_high] \
    [dict get $members output]
} else {
  # input at the west end between the lane bands, output east of the
  # coefficient column across the centre channel
  set south_lanes_top [expr {[lindex [box_of [macro [lindex $trace_banks 0]]] 3] + $macro_halo + $read_band + $lane_band}]
  set north_lanes_bottom [expr {[lindex [box_of [macro [lindex $trace_banks 3]]] 1] - $macro_halo - $read_band - $lane_band}]
  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  region input [list $core_left $south_lanes_top [expr {$core_left + $input_width}] $north_lanes_bottom] \
    [dict get $members input]
  lassign [box_of [macro [lindex $coefficient_macros 0]]] cm0_x1 cm0_y1 cm0_x2 cm0_y2
  lassign [box_of [macro [lindex $coefficient_macros 1]]] cm1_x1 cm1_y1 cm1_x2 cm1_y2
  region output [list [expr {$cm0_x2 + $macro_halo + $read_band}] [expr {$south_lanes_top - $lane_band}] $core_right \
    [expr {$north_lanes_bottom + $lane_band}]] [dict get $members output]
}

# Where the coefficient column leaves little room round its ends, the
# deconvolution stage stands west of it between the lane bands, so that only
# its sample stream crosses to the packer, and the adaptation unit east of
# it along the coefficient macros' port 0, where it writes.
if {[info exists deconv_length]} {
  set deconv_right [expr {$cm0_x1 - $macro_halo - $read_band}]
  region deconv [list [expr {$deconv_right - $deconv_length}] $south_lanes_top $deconv_right $north_lanes_bottom] \
    [dict get $members deconv]
}
if {[info exists adapt_east] && $adapt_east} {
  set east_left [expr {$cm0_x2 + $macro_halo + $read_band}]
  region adapt [list $east_left [expr {$cm0_y1 - $macro_halo}] $core_right [expr {$south_lanes_top - $lane_band}]] \
    [dict get $members adapt]
  set adapt_region [$block findRegion adapt]
  odb::dbBox_create $adapt_region [expr {round($east_left * $database_units)}] \
    [expr {round(($north_lanes_bottom + $lane_band) * $database_units)}] [expr {round($core_right * $database_units)}] \
    [expr {round(($cm1_y2 + $macro_halo) * $database_units)}]
}

# each reset synchronizer beside its reset pin, so that the bounded path from
# the pin stays short
foreach {unit port} {core_reset rst_core_n fabric_reset hresetn} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max([microns [$box xMin]], $core_left + $reset_box), $core_right - $reset_box)}]
  set y [expr {min(max([microns [$box yMin]], [microns [$core yMin]] + $reset_box), [microns [$core yMax]] - $reset_box)}]

  # In a core whose far corner lies 4 mm from the reset pin, the core reset
  # synchronizer stands east of the input region on the centre line, part of
  # the way to the middle of its loads. Its release must reach every register
  # in one cycle, and the pin's path must fit the half period that the port's
  # budget leaves it.
  if {$unit eq "core_reset" && [info exists core_reset_past_input] && $core_reset_past_input} {
    set x [expr {$core_left + $input_width + $reset_box}]
    set y [expr {($south_lanes_top + $north_lanes_bottom) / 2.0}]
  }
  region $unit [list [expr {$x - $reset_box}] [expr {$y - $reset_box}] [expr {$x + $reset_box}] [expr {$y + $reset_box}]] \
    [dict get $members $unit]
}

# Keep cells out of the gap between the coefficient macros. Their port 0
# control pins and the port 1 address face it, and cells there overflowed
# its horizontal tracks. The taps in the gap go too, as nothing is left to tap.
set gap [list [expr {$cm0_x1 - $macro_halo}] $cm0_y2 [expr {$cm0_x2 + $macro_halo}] $cm1_y1]
create_blockage -region $gap
set removed 0
foreach tap [instances TAP_*] {
  lassign [box_of $tap] x1 y1 x2 y2
  if {$x1 < [lindex $gap 2] && $x2 > [lindex $gap 0] && $y1 < [lindex $gap 3] && $y2 > [lindex $gap 1]} {
    odb::dbInst_destroy $tap
    incr removed
  }
}
puts "place: gap between the coefficient macros blocked, $removed taps removed"

# timing-driven placement, clocks still ideal
global_placement -timing_driven -density $place_density

# Drop the regions once the units stand in them. Legalization keeps every
# other cell out of a region, and repair buffers belong to none, so kept
# regions pushed those buffers hundreds of microns away.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# save
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(OUTPUT_DB)
