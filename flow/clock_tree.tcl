# Clock tree and timing repair

set both_corners 1
source [file dirname [info script]]/load.tcl
source $flow_dir/clock_config.tcl
source $flow_dir/clock_figures.tcl
load_constraints
set block [ord::get_db_block]
set database_units [$block getDefUnits]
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
set macro_write_pins {}
foreach bank $trace_banks {
  lappend macro_write_pins $bank.u_macro/clk0
}

# put a buffer on each port, then give scan_en its buffer tree
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design_with_scan_enable
detailed_placement

# Take the spare flip-flops off their clocks while the trees are built, so
# that they make no leaves of their own far from the logic.
set spare_flops {}
foreach instance [$block getInsts] {
  if {[string match ${spare_prefix}* [$instance getName]] && [[$instance getMaster] isSequential]
      && ![string match *dlclkp* [[$instance getMaster] getName]]} {
    set clock_pin [$instance findITerm CLK]
    lappend spare_flops [list $instance [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}

# build the trees of clk_core and hclk
set cts_options {}
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_buffer $cts_leaf_buffer {*}$cts_options

# Port budgets follow the tree from here on: read the constraints again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Each SRAM port's clock pin is driven by the port's own clock gate, and its
# read-data registers sit behind a data gate of their own, so that both carry
# one gate. The port gate stands at the pin as a leaf of the tree, fed by a
# pre-leaf buffer of its own, and any tree cell that the builder put between
# the gate and the pin is taken out. The read-data registers get two leaves of
# their own under their data gate, each at the centre of its half of the row
# along the pins. One leaf for all 32 left 154 ps of clock slew at typical.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input_net {inst} {
  set pin [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [[$inst findITerm $pin] getNet]
}

proc is_clock_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc drive_macro_clock {macro_pin registers} {
  lassign [split $macro_pin /] macro_name pin_name
  set name [string map {. _} $macro_name]_$pin_name
  set macro [$::block findInst $macro_name]
  set macro_iterm [$macro findITerm $pin_name]

  # the port gate straight at the pin
  set gate [clock_driver [$macro_iterm getNet]]
  set taken 0
  while {$gate ne "" && ![is_clock_gate $gate]} {
    set gate [clock_driver [clock_input_net $gate]]
    incr taken
  }
  if {$gate eq ""} {
    error "clock: no clock gate drives $macro_pin"
  }
  if {$taken} {
    set gate_net [[$gate findITerm GCLK] getNet]
    $macro_iterm disconnect
    $macro_iterm connect $gate_net
  }
  [$gate findITerm CLK] disconnect
  $gate swapMaster [[ord::get_db] findMaster $::cts_pin_gate]
  set box [$macro_iterm getBBox]
  $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $gate setPlacementStatus PLACED
  lappend ::levels_pin_gates $gate
  set cells [list $gate]
  if {$registers eq ""} {
    puts [format "clock: %-26s on its gate %s" $macro_pin [$gate getName]]
    return $cells
  }

  # two leaves under the data gate
  set data_gate ""
  set placed {}
  foreach register [get_cells $registers] {
    set instance [$::block findInst [get_full_name $register]]
    set driver [clock_driver [[$instance findITerm CLK] getNet]]
    while {$driver ne "" && ![is_clock_gate $driver]} {
      set driver [clock_driver [clock_input_net $driver]]
    }
    if {$driver eq "" || ($data_gate ne "" && $driver ne $data_gate)} {
      error "clock: the read-data registers of $macro_pin are not behind one clock gate"
    }
    set data_gate $driver
    lappend placed [list $instance {*}[$instance getLocation]]
  }
  set gated_net [[$data_gate findITerm GCLK] getNet]
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set half [expr {[llength $placed] / 2}]
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] suffix {a b} {
    set read_cell [odb::dbInst_create $::block [[ord::get_db] findMaster $::cts_leaf_buffer] clkbuf_${name}_read_$suffix]
    set read_net [odb::dbNet_create $::block clknet_${name}_read_$suffix]
    $read_net setSigType CLOCK
    [$read_cell findITerm A] connect $gated_net
    [$read_cell findITerm X] connect $read_net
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
    lappend cells $read_cell
  }
  puts [format "clock: %-26s on its gate %s, %d read-data registers on two leaves under %s" \
    $macro_pin [$gate getName] [llength $placed] [$data_gate getName]]
  return $cells
}
set levels_pin_gates {}
set macro_clock_cells {}
foreach {macro_pin registers} $macro_ports {
  lappend macro_clock_cells {*}[drive_macro_clock $macro_pin $registers]
}
foreach macro_pin $macro_write_pins {
  lappend macro_clock_cells {*}[drive_macro_clock $macro_pin ""]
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

# Hang each spare flip-flop on the nearest leaf of its clock that no gate
# stops, where it counts in the balance of the levels like any register.
proc free_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isBlock] || [[$inst getMaster] isSequential] || [is_clock_gate $inst]} {
      continue
    }
    set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    set registers_only 1
    foreach load [$output getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && ([$load_inst isBlock] || [is_clock_gate $load_inst] || ![[$load_inst getMaster] isSequential])} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      lappend leaves $inst
    } else {
      lappend leaves {*}[free_leaves $output]
    }
  }
  return $leaves
}
foreach clock_port {clk_core hclk} {
  set leaves($clock_port) [free_leaves [[$block findBTerm $clock_port] getNet]]
}
# Most registers are behind gates, so a spare flip-flop far from every free
# leaf gets a leaf of its own beside it, a sibling of the nearest free leaf.
# The levels above then group it with its neighbours like any other leaf.
set own_leaves 0
foreach entry $spare_flops {
  lassign $entry flop clock_port
  lassign [$flop getLocation] fx fy
  set best ""
  foreach leaf $leaves($clock_port) {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no free leaf of $clock_port for [$flop getName]"
  }
  if {$best_distance > $spare_leaf_reach * $database_units} {
    set leaf_input [[$best findITerm A] getNet]
    set best [odb::dbInst_create $block [[ord::get_db] findMaster $spare_leaf_buffer] clkbuf_spare_[incr own_leaves]]
    $best setLocation $fx [expr {$fy + [[$flop getMaster] getHeight]}]
    $best setPlacementStatus PLACED
    [$best findITerm A] connect $leaf_input
    [$best findITerm X] connect [odb::dbNet_create $block clknet_spare_$own_leaves]
  }
  set leaf_output [$best findITerm [expr {[$best findITerm X] ne "NULL" ? "X" : "Y"}]]
  [$flop findITerm CLK] connect [$leaf_output getNet]
}
puts "clock: [llength $spare_flops] spare flip-flops on free leaves, $own_leaves of them on leaves of their own"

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
