# Inverting leaves of the core clock tree

# A strong buffer costs about 0.34 ns at ss before it drives anything, an
# inverter about 0.12 ns. Where a buffer of the tree drives only leaves, that
# buffer and all its leaves become inverters, so the registers still see the
# true clock. The leaves become a weaker inverter than the parent, because
# each leaf's input loads the parent net. The other buffers above the leaves
# are then set to the strongest cell of their family.

set leaf_parent_master [[ord::get_db] findMaster $clock_parent_inverter]
set leaf_master [[ord::get_db] findMaster $clock_leaf_inverter]

# Cells of the tree carry the tree builder's names, as do the SRAM clock
# cells of the clock-tree stage.
proc tree_family {instance} {
  if {![string match clkbuf_* [$instance getName]]} {
    return ""
  }
  if {[regexp {__(clkbuf|clkinv|bufbuf|buf|inv)_[0-9]+$} [[$instance getMaster] getName] -> family]} {
    return $family
  }
  return ""
}

proc is_clock_cell {instance} {
  return [expr {[tree_family $instance] ne "" || [string match *dlclkp* [[$instance getMaster] getName]]}]
}

proc output_net {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_sinks {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Buffers and inverters name their outputs differently, so a cell is replaced
# by a new one of the same name in the same place.
proc replace_cell {instance master} {
  set name [$instance getName]
  lassign [$instance getLocation] x y
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      set input_net [$iterm getNet]
    }
  }
  set output [output_net $instance]
  odb::dbInst_destroy $instance
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# find the buffers that drive only buffer leaves
set pairs {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[tree_family $instance] ni {clkbuf buf bufbuf}} {
    continue
  }
  set net [output_net $instance]
  if {$net eq "NULL"} {
    continue
  }
  set leaves [net_sinks $net]
  set all_leaves [llength $leaves]
  foreach leaf $leaves {
    set leaf_net [output_net $leaf]
    if {[tree_family $leaf] ni {clkbuf buf bufbuf} || $leaf_net eq "NULL"} {
      set all_leaves 0
      break
    }
    foreach load [net_sinks $leaf_net] {
      if {[is_clock_cell $load]} {
        set all_leaves 0
      }
    }
  }
  if {$all_leaves} {
    lappend pairs [list [$instance getName] [lmap leaf $leaves {$leaf getName}]]
  }
}

# turn them into inverters
set block [ord::get_db_block]
set turned 0
foreach pair $pairs {
  lassign $pair parent leaves
  foreach leaf $leaves {
    replace_cell [$block findInst $leaf] $leaf_master
    incr turned
  }
  replace_cell [$block findInst $parent] $leaf_parent_master
}
puts "clock: [llength $pairs] leaf parents and $turned leaves turned into inverters"

# strongest cells above the leaves
set strongest [dict create buf sky130_fd_sc_hd__buf_16 clkbuf sky130_fd_sc_hd__clkbuf_16 \
  inv sky130_fd_sc_hd__inv_16 clkinv sky130_fd_sc_hd__clkinv_16 bufbuf sky130_fd_sc_hd__bufbuf_16]
set resized 0
foreach instance [$block getInsts] {
  set family [tree_family $instance]
  set net [output_net $instance]
  if {$family eq "" || $net eq "NULL"} {
    continue
  }
  set drives_tree 0
  foreach load [net_sinks $net] {
    if {[is_clock_cell $load]} {
      set drives_tree 1
    }
  }
  set target [dict get $strongest $family]
  if {$drives_tree && [[$instance getMaster] getName] ne $target} {
    if {[$instance swapMaster [[ord::get_db] findMaster $target]]} {
      incr resized
    }
  }
}
puts "clock: $resized cells above the leaves set to the strongest of their kind"
