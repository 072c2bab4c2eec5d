# Core clock tree above the leaves, built by level to a budget
#
# Sourced by clock_tree.tcl after the tree builder has clustered the registers
# into leaves and the SRAM ports have their own leaves. The builder's leaves
# stay; everything between the clk_core port and the leaves, the clock gates'
# own trees included, is taken out and rebuilt from a plan that
# clock_plan.py makes from the placed leaves:
#
#   trunk     strong inverters from the port to the centre of the tree
#   upper     levels of strong inverters, each node driving its parts through
#             an inverter of its own at the branch point
#   pre-leaf  a strong buffer for a few leaves of the main clock, or a copy of
#             the clock gate for a few leaves behind that gate, at their centre
#   leaf      the builder's buffers at about 25 register clock pins each
#
# Every register is the same number of stages from the port, with an even
# count of inversions. The trunk's inverters stand evenly along a way round the
# SRAMs. Each copy of a clock gate keeps the gate's enable (GATE) and test
# enable (SCE); the copy nearest the gate's old place keeps the gate's name.
# Sizes are then balanced in three passes. Every pre-leaf cell and leaf first
# takes its fastest size, which sets the latest pin. An upper-level inverter
# whose branch then ends early takes a weaker size. Pre-leaf cells and leaves
# last take the size, of their family, that brings their clock pins nearest
# the latest pin without passing it; a leaf with few pins may become a delay
# buffer, and leaves keep within the clock-pin slew limit at typical. Each
# SRAM port's pre-leaf buffer keeps the pin ahead of its read-data registers.
# clock_plan.py writes the budget of the plan, level by level, next to the
# reports, and the ends and options that make clock-budget plans from again.

# --- walk of the existing tree ---------------------------------------------

proc levels_output {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc levels_is_gate {instance} {
  return [string match *dlclkp* [[$instance getMaster] getName]]
}

# a buffer or an inverter of the tree (not an SRAM or a register)
proc levels_is_tree_cell {instance} {
  if {[$instance isBlock] || [levels_is_gate $instance]} {
    return 0
  }
  return [regexp {__(clk)?(buf|inv|bufbuf)_[0-9]+$} [[$instance getMaster] getName]]
}

proc levels_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a leaf drives clock pins of registers and SRAMs only
proc levels_is_leaf {instance} {
  set output [levels_output $instance]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [levels_loads [$output getNet]] {
    set inst [$load getInst]
    if {[levels_is_tree_cell $inst] || [levels_is_gate $inst]} {
      return 0
    }
  }
  return 1
}

proc levels_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk from the port through tree cells and clock gates. Returns the leaves
# as {input_iterm domain}, the clock gates, and the tree cells between.
proc levels_walk {root_net} {
  set leaves {}
  set gates {}
  set between {}
  set queue [list [list $root_net main]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net domain
    foreach load [levels_loads $net] {
      set inst [$load getInst]
      if {[levels_is_gate $inst]} {
        if {[[$load getMTerm] getName] ne "CLK"} {
          error "clock: the clock reaches [$inst getName] on pin [[$load getMTerm] getName]"
        }
        if {$domain ne "main"} {
          error "clock: clock gate [$inst getName] behind another gate"
        }
        lappend gates $inst
        lappend queue [list [[levels_output $inst] getNet] [$inst getName]]
      } elseif {[levels_is_tree_cell $inst] && [levels_is_leaf $inst]} {
        lappend leaves [list $load $domain]
      } elseif {[levels_is_tree_cell $inst]} {
        lappend between $inst
        lappend queue [list [[levels_output $inst] getNet] $domain]
      } else {
        error "clock: [$inst getName] ([[$inst getMaster] getName], pin [[$load getMTerm] getName], from [$net getName]) hangs above the leaves"
      }
    }
  }
  return [list $leaves $gates $between]
}

# --- dump, plan, apply -------------------------------------------------------

set levels_block [ord::get_db_block]
set levels_port [$levels_block findBTerm clk_core]
set levels_root [$levels_port getNet]
set levels_units [[$levels_block getTech] getDbUnitsPerMicron]
lassign [levels_walk $levels_root] levels_leaves levels_gates levels_between
puts "clock: [llength $levels_leaves] leaves, [llength $levels_gates] clock gates, [llength $levels_between] cells between"

set dump_file $::env(REPORT_DIR)/clock_levels_ends.tsv
set dump [open $dump_file w]
puts $dump "# clk_core's leaves, their sinks and clock gates, written by flow/clock_levels.tcl"
lassign [levels_centre [$levels_port getBBox]] px py
puts $dump [join [list port clk_core [expr {double($px) / $levels_units}] [expr {double($py) / $levels_units}]] \t]
set die [$levels_block getDieArea]
puts $dump [join [list die [expr {double([$die xMin]) / $levels_units}] [expr {double([$die yMin]) / $levels_units}] \
  [expr {double([$die xMax]) / $levels_units}] [expr {double([$die yMax]) / $levels_units}]] \t]
foreach inst [$levels_block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    puts $dump [join [list block [$inst getName] [expr {double([$box xMin]) / $levels_units}] \
      [expr {double([$box yMin]) / $levels_units}] [expr {double([$box xMax]) / $levels_units}] \
      [expr {double([$box yMax]) / $levels_units}]] \t]
  }
}
# Placement blockages count as blocks too where the trunk must keep out of
# the gaps between facing control sides of macros.
if {[info exists ::clock_trunk_keepouts] && $::clock_trunk_keepouts} {
  set count 0
  foreach blockage [$levels_block getBlockages] {
    set box [$blockage getBBox]
    puts $dump [join [list block blockage_[incr count] [expr {double([$box xMin]) / $levels_units}] \
      [expr {double([$box yMin]) / $levels_units}] [expr {double([$box xMax]) / $levels_units}] \
      [expr {double([$box yMax]) / $levels_units}]] \t]
  }
}
foreach gate $levels_gates {
  lassign [levels_centre [$gate getBBox]] gx gy
  puts $dump [join [list gate [$gate getName] [[$gate getMaster] getName] \
    [expr {double($gx) / $levels_units}] [expr {double($gy) / $levels_units}]] \t]
}
# The SRAM ports' own gates hang below the tree as leaves of the main clock,
# each with a pre-leaf buffer of its own.
set levels_pin_leaves {}
if {[info exists ::levels_pin_gates]} {
  foreach gate $::levels_pin_gates {
    lappend levels_pin_leaves [list [$gate findITerm CLK] main]
  }
}
foreach entry [concat $levels_leaves $levels_pin_leaves] {
  lassign $entry iterm domain
  set leaf [$iterm getInst]
  set name [$leaf getName]
  set bundle -
  if {[levels_is_gate $leaf]} {
    set bundle [string map {. _} $name]
  }
  lassign [levels_centre [$leaf getBBox]] lx ly
  puts $dump [join [list leaf $name [[$leaf getMaster] getName] [expr {double($lx) / $levels_units}] \
    [expr {double($ly) / $levels_units}] $domain $bundle [[$iterm getMTerm] getName]] \t]
  foreach sink [levels_loads [[levels_output $leaf] getNet]] {
    lassign [levels_centre [$sink getBBox]] sx sy
    puts $dump [join [list sink $name [expr {double($sx) / $levels_units}] [expr {double($sy) / $levels_units}] \
      [[[$sink getInst] getMaster] getName] [[$sink getMTerm] getName]] \t]
  }
}
close $dump
if {[info exists ::levels_dump_only] && $::levels_dump_only} {
  return
}

# the slow corner's cell Liberty, its typical twin and the SRAMs' view
set clock_plan_liberty [lindex $::env(LIBS) 0]
set clock_plan_macro_liberty [lindex $::env(LIBS) end]
set clock_plan_typical_liberty [string map {ss_100C_1v60 tt_025C_1v80} $clock_plan_liberty]
set plan_file $::env(REPORT_DIR)/clock_levels_plan.tsv
set plan_command [list python3 $flow_dir/clock_plan.py $dump_file --liberty $clock_plan_liberty --macro-liberty $clock_plan_macro_liberty \
  --typical-liberty $clock_plan_typical_liberty --buffer $cts_strong_buffer --inverter $cts_strong_inverter \
  --buffer-load $clock_plan_buffer_load --gate-load $clock_plan_gate_load --arities [join $clock_plan_arities] --upper-load $clock_plan_upper_load --upper-sizes [join $clock_plan_upper_sizes ,] \
  --trunk-span $clock_plan_trunk_span --wire-pf-per-um $clock_plan_wire_pf_per_um \
  --port-arrival $clock_plan_port_arrival \
  --plan $plan_file --report $::env(REPORT_DIR)/clock_levels_budget.txt]
if {[info exists ::macro_arrangement] && $::macro_arrangement eq "columns"} {
  set trunk_end [odb::dbStringProperty_find $levels_block clock_trunk_end]
  if {$trunk_end eq "NULL"} {
    error "clock: the floorplan gives no trunk end"
  }
  lappend plan_command --root {*}[$trunk_end getValue]
}
# No part of an upper level may straddle a column of macros, so that no
# branch crosses the column twice.
if {[info exists ::clock_plan_walls]} {
  foreach wall $::clock_plan_walls {
    set box ""
    foreach name $wall {
      set inst [$levels_block findInst $name]
      if {$inst eq "NULL"} {
        error "clock: no macro $name for a wall of the plan"
      }
      set b [$inst getBBox]
      set edges [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      if {$box eq ""} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
    lappend plan_command --wall {*}[lmap value $box {expr {double($value) / $levels_units}}]
  }
}
puts [exec {*}$plan_command]
set options [open $::env(REPORT_DIR)/clock_levels_options.txt w]
puts $options [join [lrange $plan_command 3 end] \n]
close $options

# take out the tree between the port and the leaves
foreach entry $levels_leaves {
  [lindex $entry 0] disconnect
}
foreach inst $levels_between {
  set net [[levels_output $inst] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
set levels_gate_pins [dict create]
foreach gate $levels_gates {
  dict set levels_gate_pins [$gate getName] [list [[$gate findITerm GATE] getNet] [[$gate findITerm SCE] getNet]]
  set net [[levels_output $gate] getNet]
  [$gate findITerm CLK] disconnect
  [levels_output $gate] disconnect
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# cells of the plan, each with its output net
set levels_cells {}
set levels_net [dict create]
set plan [open $plan_file]
set plan_lines [split [read $plan] \n]
close $plan
foreach line $plan_lines {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "cell"} {
    continue
  }
  lassign $fields - name master x y gate loads
  set inst [$levels_block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $levels_block [[ord::get_db] findMaster $master] $name]
    if {$gate ne "-"} {
      lassign [dict get $levels_gate_pins $gate] enable test_enable
      [$inst findITerm GATE] connect $enable
      [$inst findITerm SCE] connect $test_enable
    }
  }
  set net [odb::dbNet_create $levels_block ${name}_clk]
  $net setSigType CLOCK
  [levels_output $inst] connect $net
  $inst setLocation [expr {round($x * $levels_units)}] [expr {round($y * $levels_units)}]
  out_of_blockages $inst
  $inst setPlacementStatus PLACED
  dict set levels_net $name $net
  lappend levels_cells $inst
}
# connections: each load's clock input onto its driver's net
foreach line $plan_lines {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "size"} {
    [$levels_block findInst [lindex $fields 1]] swapMaster [[ord::get_db] findMaster [lindex $fields 2]]
    continue
  }
  if {[lindex $fields 0] eq "root"} {
    set first [$levels_block findInst [lindex $fields 1]]
    [$first findITerm A] connect $levels_root
    continue
  }
  if {[lindex $fields 0] ne "cell"} {
    continue
  }
  lassign $fields - name master x y gate loads
  set net [dict get $levels_net $name]
  foreach load $loads {
    set inst [$levels_block findInst $load]
    set input [expr {[levels_is_gate $inst] ? "CLK" : "A"}]
    [$inst findITerm $input] connect $net
  }
}
set_dont_touch [lmap cell $levels_cells {get_cells [$cell getName]}]
puts "clock: [llength $levels_cells] cells of the plan placed"
