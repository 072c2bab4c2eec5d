# Changes of an ECO step

# master and place of every cell but fill, and the pins of every signal net
proc layout_state {} {
  set cells [dict create]
  set nets [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::fill_cells [[$instance getMaster] getName]] >= 0} {
      continue
    }
    dict set cells [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Write the signal nets whose pins changed or moved since the state before,
# one a line, and report the cells added, removed, resized and moved.
proc write_changes {before file step} {
  lassign $before cells_before nets_before
  lassign [layout_state] cells_after nets_after
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set touched {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict incr counts added
      lappend touched $name
      continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      dict incr counts resized
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
      dict incr counts moved
    }
    if {$old ne $state} {
      lappend touched $name
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict incr counts removed
    }
  }

  # nets of the touched cells, and nets that gained or lost a pin
  set nets [dict create]
  foreach name $touched {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  set output [open $file w]
  foreach name [lsort [dict keys $nets]] {
    puts $output $name
  }
  close $output
  puts [format "%s: %d cells added, %d removed, %d resized, %d moved, %d nets to route anew" $step \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] [dict size $nets]]
  return $counts
}
