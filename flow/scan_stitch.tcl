# Scan chain stitching by location

source [file dirname [info script]]/load.tcl
load_constraints
set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  if {[set net [$port getNet]] eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# Trace a clock net back through buffers and clock gates to its port.
proc clock_source {net} {
  set name [$net getName]
  if {[info exists ::clock_of($name)]} {
    return $::clock_of($name)
  }
  set source ""
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set source [$port getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set source [clock_source [dict get $inputs CLK]]
    } elseif {[dict size $inputs] == 1} {
      set source [clock_source [lindex $inputs 1]]
    } else {
      error "scan: clock net $name is driven by [[$driver getMaster] getName] [$driver getName]"
    }
  }
  set ::clock_of($name) $source
  return $source
}

proc west_to_east {flops} {
  return [lsort -command {apply {{a b} {
    expr {[lindex $::position($a) 0] - [lindex $::position($b) 0]}
  }}} $flops]
}

# Order flops by nearest neighbour from a start point.
proc nearest_order {flops start} {
  lassign $start x y
  set left $flops
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $left {
      lassign $::position($flop) fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set left [lreplace $left $best $best]
    lassign $::position($flop) x y
  }
  return $order
}

# sort the scan flip-flops by clock
set core_flops {}
set fabric_flops {}
foreach instance [$block getInsts] {
  if {[$instance findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$instance findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$instance findITerm CLK_N]
  }
  set clock [clock_source [$clock_pin getNet]]
  set name [$instance getName]
  set position($name) [centre [$instance getBBox]]
  set flop($name) $instance
  switch -- $clock {
    clk_core {lappend core_flops $name}
    hclk {lappend fabric_flops $name}
    default {error "scan: $name has clock '$clock'"}
  }
}
puts "scan: [llength $core_flops] clk_core and [llength $fabric_flops] hclk scan flip-flops"

# cut the clk_core flops into balanced stripes from west to east
set by_x [west_to_east $core_flops]
set stripes [llength $clock_core_chains]
set members [dict create]
set start 0
foreach chain $clock_core_chains stripe [lsearch -all $clock_core_chains *] {
  set end [expr {([llength $by_x] * ($stripe + 1)) / $stripes}]
  dict set members $chain [lrange $by_x $start [expr {$end - 1}]]
  set start $end
}
dict set members [lindex $fabric_chains 0] $fabric_flops

# order each chain, west half out from scan_in and east half back to scan_out
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
dict for {chain names} $members {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set by_x [west_to_east $names]
  set half [expr {[llength $by_x] / 2}]
  set order [concat \
    [nearest_order [lrange $by_x 0 [expr {$half - 1}]] [centre [[$block findBTerm $scan_in] getBBox]]] \
    [lreverse [nearest_order [lrange $by_x $half end] [centre [[$block findBTerm $scan_out] getBBox]]]]]

  # connect scan_in, each Q to the next SCD, the last Q to scan_out
  set previous [port_net $scan_in]
  set length 0
  lassign [centre [[$block findBTerm $scan_in] getBBox]] x y
  foreach name $order {
    set instance $flop($name)
    [$instance findITerm SCD] connect $previous
    set output [$instance findITerm Q]
    if {[set previous [$output getNet]] eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      $output connect $previous
    }
    lassign $position($name) fx fy
    set length [expr {$length + abs($fx - $x) + abs($fy - $y)}]
    set x $fx
    set y $fy
    puts $report "$chain $name"
  }

  # The RTL ties scan_out low, through a buffer or not: take the tie off and drive it from the chain.
  set port [$block findBTerm $scan_out]
  set driven [$port getNet]
  set driver ""
  foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
    $port disconnect
    $port connect $previous
  } elseif {$driver ne "" && [string match *buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $previous
      }
    }
  } elseif {$driver eq ""} {
    $port disconnect
    $port connect $previous
  } else {
    error "scan: $scan_out is driven by logic, [[$driver getInst] getName]"
  }
  lassign [centre [[$block findBTerm $scan_out] getBBox]] px py
  set length [expr {($length + abs($px - $x) + abs($py - $y)) / double([$block getDefUnits])}]
  puts [format "scan: chain %d, %5d flip-flops, %.0f um, %s to %s" $chain [llength $order] $length \
    [lindex $order 0] [lindex $order end]]
}
close $report

# Remove tie cells that drive nothing now. The spares' and the revision
# register's ties are dont_touch and stay.
foreach instance [$block getInsts] {
  if {![string match *__conb_* [[$instance getMaster] getName]] || [$instance isDoNotTouch]} {
    continue
  }
  set used 0
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $instance
  }
}

# drive the new scan wires and the scan enable
estimate_parasitics -placement
repair_design

# legalize, out of the macro halos
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# Fix the spares and the REVISION ties where legalization put them, so that
# no later stage moves them.
set spares 0
set ties 0
foreach instance [$block getInsts] {
  if {[string match ${spare_prefix}* [$instance getName]]} {
    $instance setPlacementStatus LOCKED
    incr spares
  } elseif {[string match $revision_ties [string map {\\ ""} [$instance getName]]]} {
    $instance setPlacementStatus LOCKED
    incr ties
  }
}
puts "scan: $spares spare cells and $ties REVISION ties fixed in place"

# save
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
