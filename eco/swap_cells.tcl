# Swap of the withdrawn cells

set both_corners 1
source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/changes.tcl
set block [ord::get_db_block]

# Take the fill out, so that wider cells find room. This goes before the
# constraints, because each removal with a timing graph built costs time.
set fill_removed 0
foreach instance [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$instance getMaster] getName]] >= 0} {
    odb::dbInst_destroy $instance
    incr fill_removed
  }
}
puts "swap: $fill_removed fill cells removed"
set ::clock_tree_built 1
load_constraints

# Each withdrawn cell and its replacement of the same function, off the clock
# network and on it. Off it, the replacement has the same width or is
# narrower, so it stays where it stands. On it, the clock cells of drive 2 keep
# the tree's balanced rise and fall, and are wider.
set replacement {
  mux2_1 mux2_2
  mux4_1 mux4_2
  dlygate4sd1_1 dlygate4sd2_1
  clkbuf_1 buf_1
  clkinv_1 inv_1
}
set clock_replacement {
  clkbuf_1 clkbuf_2
  clkinv_1 clkinv_2
}
set library sky130_fd_sc_hd__
set withdrawn $::env(WITHDRAWN_CELLS)

# check the table against the updated Liberty
foreach cell $withdrawn {
  if {![dict exists $replacement $cell]} {
    error "swap: no replacement for the withdrawn $cell"
  }
  if {[get_lib_cells -quiet */$library$cell] ne ""} {
    error "swap: the updated Liberty still holds $library$cell"
  }
}
foreach cell [concat [dict values $replacement] [dict values $clock_replacement]] {
  if {[get_lib_cells -quiet */$library$cell] eq ""} {
    error "swap: the updated Liberty has no $library$cell"
  }
  if {[[ord::get_db] findMaster $library$cell] eq "NULL"} {
    error "swap: the LEF has no $library$cell"
  }
}

# A cell is on the clock network when a clock reaches one of its inputs.
proc on_clock_network {instance} {
  foreach pin [get_pins -of_objects [get_cells [$instance getName]] -filter "direction == input"] {
    if {[get_property $pin clocks] ne ""} {
      return 1
    }
  }
  return 0
}

# Choose each replacement before the first swap, because a swap makes the
# timer trace the clocks again.
set chosen {}
foreach instance [$block getInsts] {
  if {![regexp "^$library\(.+\)\$" [[$instance getMaster] getName] -> cell] || [lsearch -exact $withdrawn $cell] < 0} {
    continue
  }
  if {[dict exists $clock_replacement $cell] && [on_clock_network $instance]} {
    lappend chosen $instance $cell [dict get $clock_replacement $cell]
  } else {
    lappend chosen $instance $cell [dict get $replacement $cell]
  }
}

# swap each withdrawn cell in place
set before [layout_state]
set swapped [dict create]
set wider {}
foreach {instance cell new_cell} $chosen {
  set old_master [$instance getMaster]
  set new_master [[ord::get_db] findMaster $library$new_cell]
  if {![$instance swapMaster $new_master]} {
    error "swap: [$instance getName] cannot take $library$new_cell"
  }
  if {[$new_master getWidth] > [$old_master getWidth]} {
    lappend wider [$instance getName]
  }
  dict incr swapped "$cell $new_cell"
}
dict for {pair count} $swapped {
  puts [format "swap: %-14s to %-14s %5d" {*}$pair $count]
}

# Legalize the wider cells with every other cell locked, then free the rest
# again for the repair.
set locked {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED" && [lsearch -exact $wider [$instance getName]] < 0} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
if {[llength $wider] > 0} {
  detailed_placement
}
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement
global_connect
write_changes $before [file rootname $::env(OUTPUT_DB)].changes swap

# no withdrawn cell left
set left 0
foreach instance [$block getInsts] {
  if {[regexp "^$library\(.+\)\$" [[$instance getMaster] getName] -> cell] && [lsearch -exact $withdrawn $cell] >= 0} {
    incr left
  }
}
if {$left > 0} {
  error "swap: $left withdrawn cells left"
}

# save
write_db $::env(OUTPUT_DB)
