# Clock tree cells and sinks with their arrivals

foreach name {TREE_LEFS TREE_DEF TREE_LIBS TREE_SDC TREE_SPEF TREE_CLOCK TREE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree_levels: $name is not set"
  }
}

# read the layout, the corner and the parasitics
foreach lef $::env(TREE_LEFS) {
  read_lef $lef
}
foreach liberty $::env(TREE_LIBS) {
  read_liberty $liberty
}
read_def $::env(TREE_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
if {$::env(TREE_SPEF) eq "estimate"} {
  # the flow's estimate: its layer RC and routing layers, which price the
  # clock's wires by the layers that they will be routed on
  set_routing_layers -signal $::env(TREE_SIGNAL_LAYERS) -clock $::env(TREE_CLOCK_LAYERS)
  source $::env(TREE_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(TREE_SPEF)
}
report_clock_latency -clock $::env(TREE_CLOCK)

# The sinks' rising edge is a falling edge behind an odd number of
# inverters. It is the earlier of the two arrivals, since the insertion delay
# is far below half the period.
proc edge_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set ::rising [expr {$rise <= $fall}]
  return [expr {min($rise, $fall)}]
}

proc location {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# the clock port
set port [$block findBTerm $::env(TREE_CLOCK)]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]

# walk the tree from the port, one net at a time
set out [open $::env(TREE_OUT) w]
puts $out "# port $::env(TREE_CLOCK) $port_x $port_y"
puts $out [join {kind name master x y parent level input_arrival output_arrival output_slew fanout load_pf} "\t"]
set queue [list [list [$port getNet] port 0 0.0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net parent level parent_arrival
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set instance [$iterm getInst]
    set name [$instance getName]
    set master [[$instance getMaster] getName]
    lassign [location $instance] x y
    set input_pin [get_pins $name/[[$iterm getMTerm] getName]]
    set input_arrival [edge_arrival $input_pin]
    set output {}
    if {[[$instance getMaster] getType] ne "BLOCK"} {
      foreach other [$instance getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set pin [get_pins $name/[[$other getMTerm] getName]]
          if {[llength [get_property $pin clocks]]} {
            set output $other
          }
        }
      }
    }
    if {$output eq ""} {
      puts $out [join [list sink $name/[[$iterm getMTerm] getName] $master $x $y $parent $level \
        $input_arrival - - - -] "\t"]
      continue
    }
    set output_pin [get_pins $name/[[$output getMTerm] getName]]
    set output_arrival [edge_arrival $output_pin]
    set slew [get_property $output_pin [expr {$::rising ? "slew_max_rise" : "slew_max_fall"}]]
    set output_net [$output getNet]
    set fanout 0
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        incr fanout
      }
    }

    # The net report gives the extracted wire and every pin on the net, as a
    # range over the transitions where they differ, of which the larger is taken.
    sta::redirect_string_begin
    report_net -digits 4 [$output_net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $report -> low - high]} {
      error "clock_tree_levels: no capacitance in the report of [$output_net getName]"
    }
    set load [expr {$high eq "" ? $low : $high}]
    puts $out [join [list cell $name $master $x $y $parent [expr {$level + 1}] $input_arrival $output_arrival \
      $slew $fanout $load] "\t"]
    lappend queue [list $output_net $name [expr {$level + 1}] $output_arrival]
  }
}
close $out
puts "clock_tree_levels: written $::env(TREE_OUT)"
