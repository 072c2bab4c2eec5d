# Clock tree and timing repair

set both_corners 1
source [file dirname [info script]]/load.tcl
if {[info exists ::env(CLOCK_CONFIG)]} {
  source $::env(CLOCK_CONFIG)
} else {
  source $flow_dir/clock_config.tcl
}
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

# A clock cell that the plan or an SRAM pin puts on a macro, its halo or a
# blocked gap between facing control sides is legalized to whichever free
# row is nearest, and a cell and its driver could land far apart (a
# write-port gate and its pre-leaf buffer once stood at the two ends of a
# 420 um gap). Take such a cell to the nearest free place first, so that
# cells planned together stay together.
proc clock_obstacles {} {
  set boxes {}
  set halo [expr {round($::macro_halo * $::database_units)}]
  foreach inst [$::block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc overlapped {x y width height boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x + $width > $x1 && $x < $x2 && $y + $height > $y1 && $y < $y2} {
      return $box
    }
  }
  return ""
}

proc out_of_blockages {inst} {
  if {![info exists ::clock_trunk_keepouts] || !$::clock_trunk_keepouts} {
    return
  }
  if {![info exists ::clock_obstacle_boxes]} {
    set ::clock_obstacle_boxes [clock_obstacles]
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set places [list [list $x $y 0]]
  set best ""
  for {set step 0} {$step < 3 && $best eq ""} {incr step} {
    set next {}
    foreach place $places {
      lassign $place px py moved
      set box [overlapped $px $py $width $height $::clock_obstacle_boxes]
      if {$box eq ""} {
        if {$best eq "" || $moved < [lindex $best 2]} {
          set best $place
        }
        continue
      }
      lassign $box x1 y1 x2 y2
      lappend next [list [expr {$x1 - $width}] $py [expr {$moved + abs($px + $width - $x1)}]] \
        [list $x2 $py [expr {$moved + abs($x2 - $px)}]] \
        [list $px [expr {$y1 - $height}] [expr {$moved + abs($py + $height - $y1)}]] \
        [list $px $y2 [expr {$moved + abs($y2 - $py)}]]
    }
    set places $next
  }
  if {$best ne "" && [lindex $best 2] > 0} {
    $inst setLocation [lindex $best 0] [lindex $best 1]
  }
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
  out_of_blockages $gate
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
# Most registers are behind gates, so many spare flip-flops lie far from
# every free leaf. Those within reach hang on the nearest free leaf now; the
# rest get branches of their own once the levels stand.
set far_flops {}
set hclk_flops {}
set flops_on_branches [expr {[info exists spare_flops_on_branches] && $spare_flops_on_branches}]
foreach entry $spare_flops {
  lassign $entry flop clock_port
  if {$flops_on_branches} {
    if {$clock_port eq "clk_core"} {
      lappend far_flops $flop
    } else {
      lappend hclk_flops $flop
    }
    continue
  }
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
  if {$best_distance > $spare_leaf_reach * $database_units && $clock_port eq "clk_core"} {
    lappend far_flops $flop
    continue
  }
  set leaf_output [$best findITerm [expr {[$best findITerm X] ne "NULL" ? "X" : "Y"}]]
  [$flop findITerm CLK] connect [$leaf_output getNet]
}
puts "clock: [llength $spare_flops] spare flip-flops, [expr {[llength $spare_flops] - [llength $far_flops] - [llength $hclk_flops]}] on free leaves"

set macro_clock_names [lmap cell $macro_clock_cells {$cell getName}]
if {$clock_structure eq "levels"} {
  source $flow_dir/clock_levels.tcl
}

# The plan times its tree on estimates. Time the placed tree, give the
# lowest cell above each of the latest registers a faster size and each leaf
# whose registers are all early a slower one, a step a round, and undo a
# round that helps neither the latest pin nor the skew. The SRAM ports' cells
# and their read-data leaves keep their sizes, so that each pin stays ahead
# of its registers.
proc clock_driver_cell {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}

proc clock_chain {iterm} {
  set chain {}
  set inst [clock_driver_cell $iterm]
  while {$inst ne ""} {
    lappend chain $inst
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set inst [clock_driver_cell $input]
  }
  return $chain
}

proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  foreach family $::clock_speed_order {
    set index [lsearch -exact $family [string map {sky130_fd_sc_hd__ ""} $name]]
    if {$index > 0} {
      return sky130_fd_sc_hd__[lindex $family [expr {$index - 1}]]
    }
  }
  return ""
}

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  foreach family $::clock_speed_order {
    set index [lsearch -exact $family [string map {sky130_fd_sc_hd__ ""} $name]]
    if {$index >= 0 && $index < [llength $family] - 1} {
      return sky130_fd_sc_hd__[lindex $family [expr {$index + 1}]]
    }
  }
  return ""
}

# the planned cells are dont_touch against repair
proc swap_clock_cell {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

proc speed_up_latest {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[regexp {_read_[ab]$|data_gate|clkplan_pre_u_|u_p[01]_clk_gate\.u_cell$} [$inst getName]]} {
      dict set held [$inst getName] 1
    }
  }
  set sinks {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set name [get_full_name $pin]
      set cell [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      lappend sinks [list $pin [clock_chain [$cell findITerm [string range $name [expr {[string last / $name] + 1}] end]]]]
    }
  }
  set latest_before ""
  for {set round 1} {$round <= $::clock_speed_rounds} {incr round} {
    estimate_parasitics -placement
    set times {}
    foreach sink $sinks {
      lappend times [lindex [clock_arrival [lindex $sink 0] slow clk_core] 1]
    }
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts [format "clock: measured round %d, latest %.3f ns, earliest %.3f ns" $round $latest $earliest]
    if {$latest_before ne "" && ($latest > $latest_before + 0.002
        || $latest - $earliest > $latest_before - $earliest_before - 0.002)} {
      foreach {inst master} $last_changes {
        swap_clock_cell $inst $master
        dict set held [$inst getName] 1
      }
      puts "clock: measured round $round undone, neither the latest pin nor the skew improved"
      set latest $latest_before
      set earliest $earliest_before
      set times $times_before
    }
    set latest_before $latest
    set earliest_before $earliest
    set times_before $times
    set picked {}
    foreach sink $sinks time $times {
      if {$time < $latest - $::clock_speed_window} {
        continue
      }
      foreach inst [lindex $sink 1] {
        if {![dict exists $held [$inst getName]] && [faster_master $inst] ne ""} {
          dict set picked [$inst getName] [list $inst [faster_master $inst]]
          break
        }
      }
    }

    # A leaf whose registers are all early takes a slower size, if even its
    # latest register then stays well ahead of the latest pin.
    set latest_below [dict create]
    foreach sink $sinks time $times {
      set leaf [lindex $sink 1 0]
      if {![dict exists $latest_below [$leaf getName]] || $time > [dict get $latest_below [$leaf getName]]} {
        dict set latest_below [$leaf getName] $time
      }
    }
    set slowed 0
    set slowed_leaves {}
    foreach sink $sinks time $times {
      set leaf [lindex $sink 1 0]
      if {$time > $earliest + $::clock_speed_window || [dict exists $held [$leaf getName]]
          || [dict exists $picked [$leaf getName]] || [slower_master $leaf] eq ""
          || [dict get $latest_below [$leaf getName]] > $latest - 0.15} {
        continue
      }
      dict set picked [$leaf getName] [list $leaf [slower_master $leaf]]
      lappend slowed_leaves $leaf [$leaf getMaster]
      incr slowed
    }
    if {[dict size $picked] == 0} {
      break
    }
    set last_changes {}
    dict for {name change} $picked {
      lassign $change inst master
      lappend last_changes $inst [$inst getMaster]
      swap_clock_cell $inst [[ord::get_db] findMaster $master]
    }
    puts "clock: measured round $round, [expr {[dict size $picked] - $slowed}] cells a size faster, $slowed leaves a size slower"

    # A leaf made slower must keep its output slew at ss within the bound
    # that keeps its clock pins under sign-off's limit at typical; one that
    # does not takes its size back and keeps it.
    if {$slowed && [info exists ::clock_leaf_slew_bound]} {
      estimate_parasitics -placement
      set undone 0
      foreach {inst master} $slowed_leaves {
        if {[$inst findITerm X] eq "NULL"} {
          continue
        }
        set pin [get_pins [$inst getName]/X]
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $::clock_leaf_slew_bound} {
          swap_clock_cell $inst $master
          dict set held [$inst getName] 1
          incr undone
          if {[info exists ::clock_leaf_delay_cell]} {
            delay_leaf $inst
          }
        }
      }
      puts "clock: measured round $round, $undone slower leaves taken back over [format %.3f $::clock_leaf_slew_bound] ns of slew"
    }
  }
}
# A far spare flip-flop gets a branch of its own from the nearest upper-level
# net: a strong pre-leaf buffer beside the nearest cell on that net, so that
# the net only gains a pin, and a leaf beside the flip-flop, the depth of every
# other register. The leaf is then sized so that the flip-flop's clock lands
# nearest the median register's.
proc branch_far_flops {flops {clock_port clk_core} {sinks {}}} {
  set name_prefix clkbuf_spare_
  if {$clock_port ne "clk_core"} {
    set name_prefix clkbuf_spare_${clock_port}_
  }
  if {[llength $sinks] == 0} {
    foreach instance [$::block getInsts] {
      if {[string match clkplan_l[llength $::clock_plan_arities]_* [$instance getName]]} {
        set net [[$instance findITerm Y] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend sinks [list [$iterm getInst] $net]
          }
        }
      }
    }
  }
  if {[llength $flops] && [llength $sinks] == 0} {
    error "clock: no upper-level net for the spare flip-flops' branches"
  }
  set branches {}
  set count 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set best ""
    foreach sink $sinks {
      lassign [[lindex $sink 0] getLocation] ix iy
      set distance [expr {abs($ix - $fx) + abs($iy - $fy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $sink
        set best_distance $distance
      }
    }
    lassign $best sink net
    lassign [$sink getLocation] sx sy
    set row [[$flop getMaster] getHeight]
    set pre [new_clock_cell $::spare_branch_buffer ${name_prefix}pre_[incr count] $sx [expr {$sy + $row}] $net]
    set own [new_clock_cell $::spare_leaf_buffer $name_prefix$count $fx [expr {$fy + $row}] [[$pre findITerm X] getNet]]
    [$flop findITerm CLK] connect [[$own findITerm X] getNet]
    lappend branches [list $flop $own $pre]
  }
  global_connect
  detailed_placement
  puts "clock: [llength $branches] spare flip-flops on branches of their own"
  if {[llength $branches] == 0} {
    return
  }

  # Size each branch to the median register's clock. Legalization moves
  # the cells whose size changed, so size once more after it.
  for {set pass 1} {$pass <= 2} {incr pass} {
    array unset best_size
    estimate_parasitics -placement
    set times {}
    foreach pin [all_registers -clock $clock_port -clock_pins] {
      if {![string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend times [lindex [clock_arrival $pin slow $clock_port] 1]
      }
    }
    set times [lsort -real $times]
    set target [lindex $times [expr {[llength $times] / 2}]]
    foreach pre_master $::spare_branch_buffers {
      foreach master $::spare_branch_cells {
        foreach branch $branches {
          lassign $branch flop own pre
          $own swapMaster [[ord::get_db] findMaster $master]
          $pre swapMaster [[ord::get_db] findMaster $pre_master]
        }
        estimate_parasitics -placement
        foreach branch $branches {
          lassign $branch flop own pre
          set arrival [lindex [clock_arrival [get_pins [$flop getName]/CLK] slow $clock_port] 1]
          set gap [expr {abs($arrival - $target)}]
          if {![info exists best_size([$own getName])] || $gap < [lindex $best_size([$own getName]) 2]} {
            set best_size([$own getName]) [list $master $pre_master $gap]
          }
        }
      }
    }
    set worst 0.0
    foreach branch $branches {
      lassign $branch flop own pre
      lassign $best_size([$own getName]) master pre_master gap
      $own swapMaster [[ord::get_db] findMaster $master]
      $pre swapMaster [[ord::get_db] findMaster $pre_master]
      set worst [expr {max($worst, $gap)}]
    }
    detailed_placement
  }
  puts [format "clock: branches sized to the median register's %.3f ns at ss, farthest %.3f ns from it" $target $worst]
}

# Inputs of the buffers on every net of a tree that drives only buffers and
# inverters, for the spare branches of a clock without planned levels
proc upper_level_sinks {clock_port} {
  set sinks {}
  set nets [list [[$::block findBTerm $clock_port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set buffers {}
      set upper 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst isBlock] || [[$inst getMaster] isSequential] || [is_clock_gate $inst]} {
          set upper 0
          continue
        }
        lappend buffers $inst
      }
      foreach inst $buffers {
        if {$upper} {
          lappend sinks [list $inst $net]
        }
        lappend next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
    set nets $next
  }
  return $sinks
}

proc new_clock_cell {master name x y input} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  [$cell findITerm X] connect $output
  return $cell
}

# A leaf that may not be slower for its slew gets a delay cell ahead of it
# instead, which drives only the leaf's input.
proc delay_leaf {leaf} {
  set input [$leaf findITerm A]
  set net [$input getNet]
  set name clkbuf_delay_[$leaf getName]
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_leaf_delay_cell] $name]
  lassign [$leaf getLocation] x y
  $cell setLocation $x [expr {$y + [[$leaf getMaster] getHeight]}]
  $cell setPlacementStatus PLACED
  set delayed [odb::dbNet_create $::block ${name}_clk]
  $delayed setSigType CLOCK
  $input disconnect
  $input connect $delayed
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
}

# Give every leaf over the slew bound at ss a faster size, since sign-off
# holds its clock pins to a limit at typical that the plan's wire model
# underestimates.
proc bound_leaf_slews {} {
  if {![info exists ::clock_leaf_slew_bound]} {
    return
  }
  set resized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [$::block getInsts] {
      if {![string match clkbuf_leaf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/X]
      set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      if {$slew > $::clock_leaf_slew_bound && [set faster [faster_master $inst]] ne ""} {
        swap_clock_cell $inst [[ord::get_db] findMaster $faster]
        incr changed
      }
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  puts "clock: $resized leaf sizes faster to keep [format %.3f $::clock_leaf_slew_bound] ns of slew at ss"
}

read_constraints
speed_up_latest
bound_leaf_slews
branch_far_flops $far_flops
if {[llength $hclk_flops]} {
  branch_far_flops $hclk_flops hclk [upper_level_sinks hclk]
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
free_loads_of_hold_delay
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
