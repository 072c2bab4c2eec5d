# Upper levels of the core clock tree

# The tree builder's leaves stay. Everything between the clock port and the
# leaves is rebuilt here: a trunk from the port to the centre of the leaves,
# then splits by the median of the leaves' places, halves while the groups are
# wide and quarters below, with one strong inverter a node. Every leaf and
# every clock gate ends at the same number of cells in its own domain, and the
# leaves become inverters or buffers so that the registers see the true clock.

set upper_inverter [[ord::get_db] findMaster $clock_node_cell]
set upper_buffer [[ord::get_db] findMaster $cts_strong_buffer]
set leaf_inverter [[ord::get_db] findMaster $cts_strong_inverter]
set leaf_buffer [[ord::get_db] findMaster $cts_leaf_buffer]
set upper_count 0

proc upper_output {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc upper_input {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      if {[[$iterm getMTerm] getName] in {A CLK}} {
        return $iterm
      }
    }
  }
  return ""
}

proc is_clock_gate {instance} {
  return [string match *dlclkp* [[$instance getMaster] getName]]
}

# A cell of the tree is a buffer or an inverter that drives clock pins only.
proc is_tree_cell {instance} {
  set name [[$instance getMaster] getName]
  if {[$instance isBlock] || [is_clock_gate $instance]} {
    return 0
  }
  return [regexp {__(clk)?(buf|inv|bufbuf)_[0-9]+$} $name]
}

# Loads of a net, as input iterms
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A leaf drives registers or SRAM pins and no other tree cell.
proc is_leaf {instance} {
  set output [upper_output $instance]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [net_loads [$output getNet]] {
    set inst [$load getInst]
    if {[is_tree_cell $inst] || [is_clock_gate $inst]} {
      return 0
    }
  }
  return 1
}

# Walk from a net down to the leaves and clock gates; list the cells between.
proc collect_domain {net} {
  set ends {}
  set between {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach load [net_loads $current] {
      set inst [$load getInst]
      if {[is_clock_gate $inst]} {
        lappend ends [list gate $load]
      } elseif {[is_tree_cell $inst] && [is_leaf $inst]} {
        lappend ends [list leaf $load]
      } elseif {[is_tree_cell $inst]} {
        lappend between $inst
        lappend queue [[upper_output $inst] getNet]
      } else {
        error "clock: [[$load getInst] getName] hangs above the leaves"
      }
    }
  }
  return [list $ends $between]
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The SRAM's pin cell and its read-data leaves share a parent, so they stay
# together as one end.
proc bundle_ends {ends} {
  set bundles [dict create]
  set order {}
  foreach end $ends {
    lassign $end kind iterm
    set name [[$iterm getInst] getName]
    set key $name
    if {[regexp {^(clkbuf_.*_clk[01])(_read_[ab])?$} $name -> base]} {
      set key $base
    }
    if {![dict exists $bundles $key]} {
      lappend order $key
      dict set bundles $key {}
    }
    dict lappend bundles $key $end
  }
  set result {}
  foreach key $order {
    set members [dict get $bundles $key]
    set x 0
    set y 0
    foreach end $members {
      lassign [iterm_place [lindex $end 1]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $members]
    lappend result [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  return $result
}

proc group_box {group} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]]
}

# Halve a group at the median of its longer side
proc halve {group} {
  lassign [group_box $group] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -integer -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Load of a node that drives the centres of the given parts, in pF
proc node_load {centre parts} {
  lassign $centre x y
  set load 0.0
  foreach part $parts {
    lassign [group_centre $part] cx cy
    set load [expr {$load + $::clock_input_pf + $::clock_wire_pf_um * (abs($cx - $x) + abs($cy - $y)) / 1000.0}]
  }
  return $load
}

# Split all groups of a level alike: in quarters where the median node then
# stays within the load aim, in halves otherwise.
proc split_level {groups} {
  set halves {}
  set quarters {}
  set loads {}
  foreach group $groups {
    set two [lmap half [halve $group] {expr {[llength $half] ? $half : [continue]}}]
    set four {}
    foreach half $two {
      if {[llength $half] > 1} {
        lappend four {*}[halve $half]
      } else {
        lappend four $half
      }
    }
    lappend halves $two
    lappend quarters $four
    lappend loads [node_load [group_centre $group] $four]
  }
  set loads [lsort -real $loads]
  set median [lindex $loads [expr {[llength $loads] / 2}]]
  return [expr {$median <= $::clock_node_load ? $quarters : $halves}]
}

proc new_cell {master name x y input_net} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [upper_input $cell] connect $input_net
  [upper_output $cell] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::upper_cells $cell
  return $net
}

# Repeaters along a straight way, so that no wire is longer than the span
proc repeat_to {net x0 y0 x1 y1 count prefix} {
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {round($x0 + ($x1 - $x0) * $step / ($count + 1.0))}]
    set y [expr {round($y0 + ($y1 - $y0) * $step / ($count + 1.0))}]
    set net [new_cell $::upper_inverter ${prefix}_r$step $x $y $net]
  }
  return $net
}

# Levels that a domain will have; no repeaters are expected in the main one
proc main_depth {bundles} {
  set groups [list $bundles]
  set depth 0
  while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $::clock_bottom_fanout} {
    set groups [concat {*}[split_level $groups]]
    incr depth
  }
  return $depth
}

# Build one domain from its driving net: the node tree, then the ends.
# Returns the inversions from the driving net to the leaves' inputs.
proc build_domain {prefix net x0 y0 ends} {
  set groups [list [bundle_ends $ends]]
  set levels {}
  while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $::clock_bottom_fanout} {
    set children [split_level $groups]
    lappend levels $children
    set groups [concat {*}$children]
  }

  # nodes level by level; each edge of a level gets the same repeaters
  set parents [list [list $net $x0 $y0]]
  set inversions 0
  set level 0
  set ::domain_levels {}
  set groups [list [bundle_ends $ends]]
  foreach children $levels {
    incr level
    set longest 0
    foreach parent $parents parts $children {
      lassign $parent - px py
      foreach part $parts {
        lassign [group_centre $part] cx cy
        set longest [expr {max($longest, abs($cx - $px) + abs($cy - $py))}]
      }
    }
    set repeaters [expr {int(ceil($longest / ($::clock_repeater_span * 1000.0))) - 1}]
    set next {}
    set index 0
    foreach parent $parents parts $children {
      lassign $parent parent_net px py
      foreach part $parts {
        lassign [group_centre $part] cx cy
        set name ${prefix}_l${level}_$index
        set edge_net [repeat_to $parent_net $px $py $cx $cy $repeaters $name]
        set node_net [new_cell $::upper_inverter $name $cx $cy $edge_net]
        lappend next [list $node_net $cx $cy $part]
        incr index
      }
    }
    set inversions [expr {$inversions + $repeaters + 1}]
    set parents $next
    lappend ::domain_levels [list $inversions [lmap node $next {lrange $node 0 2}]]
    puts [format "clock: %s level %d, %d nodes, longest edge %.0f um, %d repeaters an edge" \
      $prefix $level [llength $parents] [expr {$longest / 1000.0}] $repeaters]
  }

  # ends onto the lowest nodes
  if {![llength $levels]} {
    set parents [list [list $net $x0 $y0 [bundle_ends $ends]]]
  }
  foreach parent $parents {
    lassign $parent node_net - - part
    foreach bundle $part {
      foreach end [lindex $bundle 2] {
        set iterm [lindex $end 1]
        $iterm disconnect
        $iterm connect $node_net
      }
    }
  }
  return $inversions
}

# Leaves give the registers the true clock: buffers behind an even number
# of inversions, inverters behind an odd one. A leaf of the other kind is
# replaced by a new cell of the same name in the same place, since buffers
# and inverters name their outputs differently.
proc set_leaf_polarity {ends inversions} {
  set master [expr {$inversions % 2 ? $::leaf_inverter : $::leaf_buffer}]
  set replaced 0
  foreach end $ends {
    lassign $end kind iterm
    set leaf [$iterm getInst]
    if {$kind ne "leaf" || [$leaf getMaster] eq $master} {
      continue
    }
    set name [$leaf getName]
    lassign [$leaf getLocation] x y
    set input_net [$iterm getNet]
    set output_net [[upper_output $leaf] getNet]
    odb::dbInst_destroy $leaf
    set cell [odb::dbInst_create [ord::get_db_block] $master $name]
    [upper_input $cell] connect $input_net
    [upper_output $cell] connect $output_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr replaced
  }
  puts "clock: $replaced leaves replaced by [$master getName]"
}

proc remove_cells {cells} {
  foreach cell $cells {
    set output [upper_output $cell]
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    odb::dbInst_destroy $cell
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# clock gates and their domains
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set root_net [$port getNet]
set upper_cells {}
lassign [collect_domain $root_net] main_ends main_between
set gates [lmap end $main_ends {expr {[lindex $end 0] eq "gate" ? [lindex $end 1] : [continue]}}]
set main_ends [lmap end $main_ends {expr {[lindex $end 0] eq "gate" ? [continue] : $end}}]
set gate_domains {}
foreach gate $gates {
  set instance [$gate getInst]
  set gate_net [[upper_output $instance] getNet]
  lassign [collect_domain $gate_net] gate_ends gate_between
  lappend gate_domains [list $instance $gate_net $gate_ends]
  remove_cells $gate_between
}
remove_cells $main_between
puts "clock: [llength $main_between] cells between the port and [llength $main_ends] ends removed, [llength $gates] clock gates"

# Each clock gate's domain starts with an inverter at the gate, which is too
# weak for long wires.
set built {}
foreach domain $gate_domains {
  lassign $domain instance gate_net gate_ends
  lassign [iterm_place [upper_output $instance]] gx gy
  set name clkupper_[string map {. _} [$instance getName]]
  foreach end $gate_ends {
    [lindex $end 1] disconnect
  }
  set root [new_cell $upper_inverter ${name}_root $gx $gy $gate_net]
  set inversions [expr {1 + [build_domain $name $root $gx $gy $gate_ends]}]
  set_leaf_polarity $gate_ends $inversions
  lappend built [list $instance $gate_net $gate_ends $inversions]
  puts "clock: [$instance getName] drives [llength $gate_ends] ends behind $inversions inversions"
}
set gate_domains $built

# Trunk from the port to the centre of the main ends, one cell at the port,
# one at the centre and repeaters between.
foreach end $main_ends {
  [lindex $end 1] disconnect
}
foreach gate $gates {
  $gate disconnect
}
lassign [group_centre [bundle_ends $main_ends]] centre_x centre_y
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set trunk_segments [expr {int(ceil($trunk_length / ($clock_trunk_span * 1000.0)))}]
set trunk_net [new_cell $upper_inverter clkupper_trunk_0 $port_x $port_y $root_net]
set trunk_net [repeat_to $trunk_net $port_x $port_y $centre_x $centre_y [expr {$trunk_segments - 1}] clkupper_trunk]
set trunk_net [new_cell $upper_inverter clkupper_trunk_end $centre_x $centre_y $trunk_net]
set trunk_inversions [expr {$trunk_segments + 1}]
set main_inversions [build_domain clkupper_main $trunk_net $centre_x $centre_y $main_ends]
set inversions [expr {$trunk_inversions + $main_inversions}]
set_leaf_polarity $main_ends $inversions
puts [format "clock: trunk of %d cells over %.0f um, main domain of %d ends behind %d inversions" \
  [expr {$trunk_segments + 1}] [expr {$trunk_length / 1000.0}] [llength $main_ends] $inversions]

# A clock gate takes the true clock from the main node nearest to it, at the
# level that leaves as many levels below as its own domain has, with the gate
# counted as the given levels. Where that node gives the inverted clock, an
# inverter beside the gate costs one more level.
set main_levels [concat [list [list 0 [list [list $trunk_net $centre_x $centre_y]]]] $domain_levels]
foreach domain $gate_domains gate $gates {
  lassign $domain instance - - gate_inversions
  lassign [iterm_place $gate] gx gy
  set best ""
  foreach entry $main_levels {
    lassign $entry level_inversions nodes
    set parity [expr {($trunk_inversions + $level_inversions) % 2}]
    set below [expr {$main_inversions - $level_inversions}]
    set cost [expr {abs($below - ($gate_inversions + $clock_gate_levels + $parity))}]
    if {$best eq "" || $cost <= [lindex $best 0]} {
      set best [list $cost $parity $nodes $below]
    }
  }
  lassign $best cost parity nodes below
  set nearest ""
  foreach node $nodes {
    lassign $node net nx ny
    set distance [expr {abs($nx - $gx) + abs($ny - $gy)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  set attach_net [lindex $nearest 1]
  if {$parity} {
    set attach_net [new_cell $upper_inverter clkupper_[string map {. _} [$instance getName]]_true $gx $gy $attach_net]
  }
  $gate connect $attach_net
  puts [format "clock: %s on a main node %.0f um away, %d levels below it against %d of its own" \
    [$instance getName] [expr {[lindex $nearest 0] / 1000.0}] $below $gate_inversions]
}

# keep the new cells as they are
set_dont_touch [lmap cell $upper_cells {get_cells [$cell getName]}]
puts "clock: [llength $upper_cells] cells in the upper tree"
