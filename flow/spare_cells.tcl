# Spare cells

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set database_units [$block getDefUnits]
set reports $::env(REPORT_DIR)
set library_prefix sky130_fd_sc_hd__

proc microns {value} {
  return [expr {$value / double($::database_units)}]
}

proc centre {instance} {
  set box [$instance getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$driver findITerm A]
    }
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set source [clock_source [$clock_pin getNet]]
    }
  }
  set ::clock_of($name) $source
  return $source
}

# no spare may exist yet
foreach instance [$block getInsts] {
  if {[string match ${spare_prefix}* [$instance getName]]} {
    error "spares: [$instance getName] exists before the spare stage"
  }
}

# Write every functional cell's place, region and kind for the plan. A
# register's domain is the clock port that its clock net comes from.
set region_patterns {}
foreach {region patterns} $spare_regions {
  foreach pattern $patterns {
    lappend region_patterns $pattern $region
  }
}
set standard_cells 0
set cells_file [open $reports/spare_cells_in.tsv w]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [string match "${library_prefix}tapvpwrvgnd*" [$master getName]]} {
    continue
  }
  incr standard_cells
  set name [string map {\\ ""} [$instance getName]]
  set region other
  foreach {pattern candidate} $region_patterns {
    if {[string match $pattern $name]} {
      set region $candidate
      break
    }
  }
  set domain -
  if {[$master isSequential]} {
    set clock_pin [$instance findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$instance findITerm CLK_N]
    }
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set domain [clock_source [$clock_pin getNet]]
    }
  }
  puts $cells_file [join [list $name {*}[centre $instance] $region $domain] "\t"]
}

# Later stages put a buffer at each port, so the ports count as cells too.
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    puts $cells_file [join [list port:[$port getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]] other -] "\t"]
  }
}
close $cells_file

# places that the clusters must keep out of: macros, blockages and the trunk corridor
set blocked_file [open $reports/spare_blocked.tsv w]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set box [$instance getBBox]
    puts $blocked_file [join [list macro [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] "\t"]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $blocked_file [join [list blockage [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] "\t"]
}
set keepouts [odb::dbStringProperty_find $block spare_keepouts]
if {$keepouts eq "NULL"} {
  error "spares: the floorplan has no trunk corridor"
}
foreach line [split [$keepouts getValue] "\n"] {
  if {[llength $line] == 4} {
    puts $blocked_file [join [list keepout {*}$line] "\t"]
  }
}
close $blocked_file

# plan the clusters
set core [$block getCoreArea]
set kinds_per_cluster [expr {[llength $spare_kinds] + 1}]
set cluster_count [expr {round($spare_share * $standard_cells / double($kinds_per_cluster))}]
puts "spares: $standard_cells standard cells, $cluster_count clusters of $kinds_per_cluster cells"
set flop_options {}
if {[info exists spare_flop_radius]} {
  set flop_options [list --flop-radius $spare_flop_radius]
}
exec python3 $flow_dir/spare_plan.py --cells $reports/spare_cells_in.tsv --blocked $reports/spare_blocked.tsv \
  --core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
  --clusters $cluster_count --radius $spare_cover_radius --free-radius $spare_free_radius --grid $spare_site_grid \
  --halo $macro_halo {*}[expr {[info exists spare_edge_margin] ? [list --edge-margin $spare_edge_margin] : {}}] \
  --output $reports/spare_clusters.tsv {*}$flop_options >@ stdout

# nets and masters
set power [$block findNet $power_net]
set ground [$block findNet $ground_net]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set database [ord::get_db]
proc master {cell} {
  set found [$::database findMaster $::library_prefix$cell]
  if {$found eq "NULL"} {
    error "spares: no cell $cell"
  }
  return $found
}
foreach cell [concat $spare_kinds $spare_flop $spare_gate $spare_gate_buffer $spare_tie] {
  if {[[master $cell] getName] in [split $::env(DONT_USE)]} {
    error "spares: $cell is a cell that the flow may not use"
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::untouched $net
  return $net
}
set untouched {}

# Put a cluster's cells in two rows about its centre, or in a column in a
# gap between macros; legalization spreads them. Tie each input low, or high where the pin is active low.
set row_height 2.72
set tie_each_cell [expr {[info exists spare_tie_each_cell] && $spare_tie_each_cell}]
if {![info exists spare_high_inputs]} {
  set spare_high_inputs {}
}
set created 0
set input_file [open $reports/spare_clusters.tsv r]
while {[gets $input_file line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] region index x y domains gate shape
  set prefix ${spare_prefix}${region}_${index}_
  set cells {}
  foreach cell $spare_kinds {
    lappend cells [list $cell $prefix$cell]
  }
  foreach domain [split $domains ,] {
    lappend cells [list $spare_flop $prefix${spare_flop}_$domain $domain]
  }
  if {$gate} {
    lappend cells [list $spare_gate $prefix$spare_gate] [list $spare_gate_buffer $prefix$spare_gate_buffer]
  }
  set ties {}
  if {$tie_each_cell} {
    # Give every spare a tie of its own beside it. A shared tie net runs a
    # met1 trunk over the inputs of the spares that it passes, and the trunk
    # stays while those spares are unused, so a used spare's inputs can't be
    # reached.
    set flop_entries [lsearch -all -inline -index 0 $cells $spare_flop]
    set cells [lsearch -all -inline -not -index 0 $cells $spare_flop]

    # Put the clock gate and its buffer side by side in the middle with the
    # flip-flops, where legalization moves cells least. A gate's recipe needs
    # the buffer within 20 um, and legalization can split a pair at a
    # cluster's end across several rows.
    set gate_entries [lsearch -all -inline -regexp -index 0 $cells "^($spare_gate|$spare_gate_buffer)\$"]
    set cells [lsearch -all -inline -not -regexp -index 0 $cells "^($spare_gate|$spare_gate_buffer)\$"]
    set middle [expr {[llength $cells] / ($shape eq "column" ? 2 : 4)}]
    set cells [linsert $cells $middle {*}$gate_entries {*}$flop_entries]
    set tied {}
    set part 0
    foreach entry $cells {
      incr part
      set tie [odb::dbInst_create $block [master $spare_tie] $prefix${spare_tie}_$part]
      lappend ties $tie
      set low($part) [new_net $prefix${part}_low]
      [$tie findITerm LO] connect $low($part)
      if {[lindex $entry 0] eq $spare_flop || [lsearch -glob $spare_high_inputs "[lindex $entry 0] *"] >= 0} {
        set high($part) [new_net $prefix${part}_high]
        [$tie findITerm HI] connect $high($part)
      }
      set tie_part([lindex $entry 1]) $part
      lappend tied $entry [list $spare_tie $tie]
    }
    set cells $tied
  } else {
    foreach part {a b} {
      set tie [odb::dbInst_create $block [master $spare_tie] $prefix${spare_tie}_$part]
      lappend ties $tie
      set low($part) [new_net $prefix${part}_low]
      set high($part) [new_net $prefix${part}_high]
      [$tie findITerm LO] connect $low($part)
      [$tie findITerm HI] connect $high($part)
      lappend cells [list $spare_tie $tie]
    }
  }

  # first half of the cells on tie a, the rest on tie b
  set half [expr {([llength $cells] - 2) / 2}]
  set offset 0.0
  set count 0
  set width_total 0.0
  foreach entry $cells {
    lassign $entry cell name
    set width_total [expr {$width_total + [microns [[master $cell] getWidth]]}]
  }
  set row_width [expr {$width_total / 2.0}]
  set stacked [llength $cells]
  if {$tie_each_cell} {
    set stacked [expr {$stacked / 2}]
  }
  set row 0
  foreach entry $cells {
    lassign $entry cell name domain
    if {$cell eq $spare_tie} {
      set instance $name
    } else {
      set instance [odb::dbInst_create $block [master $cell] $name]
      if {$tie_each_cell} {
        set part $tie_part($name)
      } else {
        set part [expr {$count < $half ? "a" : "b"}]
      }
      incr count
      foreach iterm [$instance getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$cell eq $spare_flop} {
          switch -- $pin {
            CLK {
              set clock [[$block findBTerm $domain] getNet]
              $iterm connect $clock
            }
            SCE {$iterm connect $scan_enable}
            SCD {}
            RESET_B {$iterm connect $high($part)}
            default {$iterm connect $low($part)}
          }
        } elseif {[lsearch -exact $spare_high_inputs "$cell $pin"] >= 0} {
          $iterm connect $high($part)
        } else {
          $iterm connect $low($part)
        }
      }
    }
    if {$cell ne $spare_flop} {
      lappend untouched $instance
    }
    foreach {pin net} [list VPWR $power VPB $power VGND $ground VNB $ground] {
      set iterm [$instance findITerm $pin]
      if {$iterm ne "NULL"} {
        $iterm connect $net
      }
    }
    set width [microns [[$instance getMaster] getWidth]]
    if {$shape eq "column" && $tie_each_cell && $cell eq $spare_tie} {
      # the tie stands in its cell's row, on its right
      set place_x [expr {$place_x + $previous_width}]
    } elseif {$shape eq "column"} {
      set place_x [expr {$x - $width / 2.0}]
      set place_y [expr {$y + ($row - $stacked / 2.0) * $row_height}]
      incr row
    } else {
      if {$offset + $width > $row_width + 0.01 && $row == 0 && !($tie_each_cell && $cell eq $spare_tie)} {
        set row 1
        set offset 0.0
      }
      set place_x [expr {$x - $row_width / 2.0 + $offset}]
      set place_y [expr {$y + ($row - 0.5) * $row_height}]
    }
    set previous_width $width
    $instance setLocation [expr {round($place_x * $database_units)}] [expr {round($place_y * $database_units)}]
    $instance setPlacementStatus PLACED
    set offset [expr {$offset + $width}]
    incr created
  }
}
close $input_file
global_connect

# Keep every spare but the flip-flops and every tie net from repair and removal.
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "spares: $created cells created, [llength $untouched] spare cells and tie nets dont_touch"

# save
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
