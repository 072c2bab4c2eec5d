# Antenna repair on the detailed routes

set both_corners 1
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# The router's own check passed long met4 wires on small gates that the
# full check finds over a side-area limit. Each gate that it lists gets a
# buffer beside it, whose larger input takes the long wire.
set listed {}
set input [open $::env(ANTENNA_LIST)]
while {[gets $input line] >= 0} {
  lappend listed $line
}
close $input
puts "antenna: [llength $listed] gate pins to protect"

foreach instance [$block getInsts] {
  set location([$instance getName]) [$instance getLocation]
  set master([$instance getName]) [[$instance getMaster] getName]
}

# Sign-off's slew check reads the scan enable's and scan mode's buffer trees,
# which both timed modes hold constant and so never time. Timing repair's
# weak buffers there can break the limit on long wires (a clkbuf_1 on 195 um
# of met4 read 0.775 ns against 0.75 ns in run 26), so every buffer and
# inverter of those trees under drive 4 takes drive 4.
set stronger {
  clkbuf_1 buf_4 clkbuf_2 buf_4 buf_1 buf_4 buf_2 buf_4 bufinv_8 bufinv_8
  inv_1 inv_4 inv_2 inv_4 clkinv_1 inv_4 clkinv_2 inv_4
}
set resized 0
set queue [list [[$block findBTerm $scan_enable_port] getNet] [[$block findBTerm $scan_mode_port] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    set kind [string map {sky130_fd_sc_hd__ ""} [[$instance getMaster] getName]]
    if {![$iterm isInputSignal] || ![regexp {^(clk)?(buf|inv)_[0-9]+$} $kind]} {
      continue
    }
    if {[dict exists $stronger $kind] && ![$instance isDoNotTouch]} {
      $instance swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $stronger $kind]]
      incr resized
    }
    foreach output [$instance getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "slew: $resized weak buffers of the scan enable and scan mode trees made stronger"

global_route -start_incremental
set touched {}
set index 0
foreach entry $listed {
  lassign $entry net pin ratio limit
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "antenna: no pin $pin"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
  lappend touched [[$iterm getNet] getName]

  # A clock gate at an SRAM pin is dont_touch against repair; its test enable
  # may still take an antenna buffer.
  set instance [$iterm getInst]
  set kept [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name antenna_buffer_$index -net_name antenna_net_$index
  $instance setDoNotTouch $kept
  incr index
}
detailed_placement
check_placement
global_connect

# route anew every net whose pins changed or moved
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![info exists location($name)] || $location($name) ne [$instance getLocation]
      || $master($name) ne [[$instance getMaster] getName]} {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "antenna: [llength $touched] nets routed anew"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports/antenna_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

# save, and stop on a violation that the router left
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
if {$violations > 0} {
  error "route: $violations violations left"
}
