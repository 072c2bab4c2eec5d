# Clock tree and timing repair

set both_corners 1
source [file dirname [info script]]/load.tcl
source $flow_dir/clock_config.tcl
source $flow_dir/clock_figures.tcl
load_constraints
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM clock pins and the registers that take their read data
set macro_ports {}
foreach bank $trace_banks {
  lappend macro_ports $bank.u_macro/clk1 $bank.p1_rdata*
}
foreach cm $coefficient_macros {
  lappend macro_ports u_coef.$cm.u_macro/clk1 u_coef.$cm.p1_rdata*
  lappend macro_ports u_coef.$cm.u_macro/clk0 u_coef.$cm.p0_rdata*
}

# put a buffer on each port, then give scan_en its buffer tree
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design_with_scan_enable
detailed_placement

# build the trees of clk_core and hclk
set cts_options {}
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
clock_tree_synthesis -sink_clustering_buffer $cts_leaf_buffer {*}$cts_options

# Port budgets follow the tree from here on: read the constraints again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Give each SRAM port leaves of its own for its read-data registers and a
# cell of its own at the clock pin, all of the kind of the leaf that clocked
# most of those registers and all on that leaf's input net. The pin then
# sits at the registers' leaf level and, with one load, is clocked ahead of
# them, so the half cycle after the falling edge is never shortened. Moving
# the registers onto an existing leaf overloaded it (170 ps of clock slew at
# typical). The net above takes the long wire to the pin, so its driver gets
# the strongest cell of its kind: a weak one made the registers 0.6 ns late.
proc drive_macro_clock {macro_pin registers} {
  set leaves [dict create]
  foreach register [get_cells $registers] {
    set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    dict incr leaves [get_full_name [get_cells -of_objects $driver]]
  }
  set leaf [$::block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
    }
  }
  lassign [split $macro_pin /] macro_name pin_name
  set name [string map {. _} $macro_name]_$pin_name

  # Two leaves for the read-data registers, each at the centre of its half of
  # the row along the pins, of the strongest cell of their kind. One leaf for
  # all 32 left 154 ps of clock slew at typical.
  set strongest [expr {[string match *inv* [[$leaf getMaster] getName]] ? $::cts_strong_inverter : $::cts_strong_buffer}]
  set placed {}
  foreach register [get_cells $registers] {
    set instance [$::block findInst [get_full_name $register]]
    lappend placed [list $instance {*}[$instance getLocation]]
  }
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set half [expr {[llength $placed] / 2}]
  set count [llength $placed]
  set read_cells {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] suffix {a b} {
    set read_cell [odb::dbInst_create $::block [[ord::get_db] findMaster $strongest] clkbuf_${name}_read_$suffix]
    set read_net [odb::dbNet_create $::block clknet_${name}_read_$suffix]
    $read_net setSigType CLOCK
    [$read_cell findITerm $input_pin] connect $parent
    [$read_cell findITerm $output_pin] connect $read_net
    set x 0
    set y 0
    foreach entry $part {
      lassign $entry instance rx ry
      set clock_iterm [$instance findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $read_net
      set x [expr {$x + $rx}]
      set y [expr {$y + $ry}]
    }
    $read_cell setLocation [expr {round($x / [llength $part])}] [expr {round($y / [llength $part])}]
    $read_cell setPlacementStatus PLACED
    lappend read_cells $read_cell
  }

  # cell of the clock pin at the pin
  set macro [$::block findInst $macro_name]
  set macro_iterm [$macro findITerm $pin_name]
  set old_net [$macro_iterm getNet]
  set pin_cell [odb::dbInst_create $::block [$leaf getMaster] clkbuf_$name]
  set pin_net [odb::dbNet_create $::block clknet_$name]
  $pin_net setSigType CLOCK
  [$pin_cell findITerm $input_pin] connect $parent
  [$pin_cell findITerm $output_pin] connect $pin_net
  $macro_iterm disconnect
  $macro_iterm connect $pin_net
  set box [$macro_iterm getBBox]
  $pin_cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $pin_cell setPlacementStatus PLACED

  # strongest driver of its kind above
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set strongest [expr {[string match *inv* [[$driver getMaster] getName]] ? $::cts_strong_inverter : $::cts_strong_buffer}]
      $driver swapMaster [[ord::get_db] findMaster $strongest]
    }
  }

  # drop the cells left with no load
  set old_drivers [dict keys $leaves]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [[$iterm getInst] getName]
    }
  }
  set dropped 0
  foreach old_name [lsort -unique $old_drivers] {
    set old [$::block findInst $old_name]
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $old
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts [format "clock: %-26s %d registers from %d leaves on two leaves of their own, pin on %s, %d empty leaves dropped" \
    $macro_pin $count [dict size $leaves] [$pin_cell getName] $dropped]
  return [list {*}$read_cells $pin_cell]
}
set macro_clock_cells {}
foreach {macro_pin registers} $macro_ports {
  lappend macro_clock_cells {*}[drive_macro_clock $macro_pin $registers]
}

# Drop tree cells that drive nothing, level by level upwards. A dropped leaf
# can leave its parent with no load, and such a cell serves no function.
proc drop_unloaded_tree_cells {} {
  set dropped 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      set net [[lindex $outputs 0] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr dropped
        set found 1
      }
    }
  }
  puts "clock: $dropped tree cells without a load dropped"
}
drop_unloaded_tree_cells
set macro_clock_names [lmap cell $macro_clock_cells {$cell getName}]
if {$clock_structure eq "levels"} {
  source $flow_dir/clock_levels.tcl
}
global_connect
detailed_placement
set_dont_touch [get_cells $macro_clock_names]

# time the moved clock pins
read_constraints
estimate_parasitics -placement
report_clock_figures clk_core {slow fast} $macro_ports $reports/cts_clock.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair slew and load, then setup and hold of both modes at both corners
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
report_clock_figures clk_core {slow fast} $macro_ports $reports/cts_clock.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3 > $reports/cts_wns.rpt
report_worst_slack -min -digits 3 >> $reports/cts_wns.rpt
report_tns -max -digits 3 >> $reports/cts_wns.rpt
report_tns -min -digits 3 >> $reports/cts_wns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area

# save
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
