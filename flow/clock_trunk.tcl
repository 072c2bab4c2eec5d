# Trunk of the core clock to its tap points

# Before the tree builder runs, a trunk of strong inverters carries the clock
# from the port to the centre of the sinks and splits there to one tap point
# a group of sinks, the groups cut at the median of the sinks' places. The
# builder then builds below the taps only, and below the clock gates.

set trunk_master [[ord::get_db] findMaster $clock_node_cell]
set trunk_cells {}

proc trunk_cell {name x y input_net} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $::trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::trunk_cells $cell
  return $net
}

proc trunk_repeat {net x0 y0 x1 y1 count prefix} {
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {round($x0 + ($x1 - $x0) * $step / ($count + 1.0))}]
    set y [expr {round($y0 + ($y1 - $y0) * $step / ($count + 1.0))}]
    set net [trunk_cell ${prefix}_r$step $x $y $net]
  }
  return $net
}

proc sink_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

proc halve_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# sinks on the port's net, with their places
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set root_net [$port getNet]
set sinks {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } elseif {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
}

# trunk from the port to the centre
lassign [sink_centre $sinks] centre_x centre_y
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set segments [expr {int(ceil($trunk_length / ($clock_trunk_span * 1000.0)))}]
foreach sink $sinks {
  [lindex $sink 2] disconnect
}
foreach gate $gates {
  $gate disconnect
}
set net [trunk_cell clktrunk_0 $port_x $port_y $root_net]
set net [trunk_repeat $net $port_x $port_y $centre_x $centre_y [expr {$segments - 1}] clktrunk]

# The clock gates' domains are the deepest, so the gates take the clock at
# the trunk's end, true, and each gate gets a cell of its own there.
set index 0
foreach gate $gates {
  set box [[$gate getInst] getBBox]
  set gate_net $net
  if {$segments % 2} {
    set gate_net [trunk_cell clktrunk_gate_$index $centre_x $centre_y $gate_net]
  }
  $gate connect $gate_net
  incr index
}
set net [trunk_cell clktrunk_end $centre_x $centre_y $net]

# split to the taps, one inverter a group at its centre
set levels [expr {int(round(log($clock_taps) / log(2)))}]
set groups [list [list $net $sinks]]
for {set level 1} {$level <= $levels} {incr level} {
  set next {}
  set index 0
  foreach group $groups {
    lassign $group parent members
    foreach half [halve_sinks $members] {
      lassign [sink_centre $half] x y
      lappend next [list [trunk_cell clktrunk_l${level}_$index $x $y $parent] $half]
      incr index
    }
  }
  set groups $next
}

# Sinks onto the taps. An odd count of inverters above gives the builder an
# inverted clock, which it passes on as it finds it, so a last inverter at
# each tap keeps the polarity.
set inversions [expr {$segments + 1 + $levels}]
set tap_nets {}
set index 0
foreach group $groups {
  lassign $group tap_net members
  if {$inversions % 2} {
    lassign [sink_centre $members] x y
    set tap_net [trunk_cell clktrunk_tap_$index $x $y $tap_net]
  }
  incr index
  foreach sink $members {
    [lindex $sink 2] connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
}
puts [format "clock: trunk of %d cells over %.0f um to %d taps behind %d inversions" \
  [expr {$segments + 1}] [expr {$trunk_length / 1000.0}] [llength $tap_nets] $inversions]

# the builder's nets: the taps, the clock gates' outputs and hclk
set gate_nets [list [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend gate_nets [[$iterm getNet] getName]
      }
    }
  }
}
lappend cts_options -clk_nets [concat $tap_nets $gate_nets]
set_dont_touch [lmap cell $trunk_cells {get_cells [$cell getName]}]
