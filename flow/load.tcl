# Design and timing set-up of each stage

set flow_dir [file dirname [file normalize [info script]]]

# settings of the design: FLOW_CONFIG names another file than A0's
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source $flow_dir/config.tcl
}
source $flow_dir/scan_cells.tcl
set_thread_count $::env(THREADS)

# Libraries at the slow corner, and at the fast corner too once the clock
# tree is built. The SRAMs have a typical view only, which serves both. It is
# read last, because the first library read sets the slew thresholds at the
# ports, and the SRAM's 10% to 90% would state each port's slew 4/3 of the
# cells' 20% to 80%, which sign-off keeps.
if {[info exists both_corners] && $both_corners} {
  set liberty_files [lsort -unique [concat [lrange $::env(LIBS) 0 end-1] [lrange $::env(FAST_LIBS) 0 end-1]]]
  lappend liberty_files [lindex $::env(LIBS) end]
} else {
  set liberty_files $::env(LIBS)
}
foreach liberty $liberty_files {
  read_liberty $liberty
}

# keep repair to the cells that synthesis may use
set_dont_use $::env(DONT_USE)
if {[info exists withdrawn_cells]} {
  set_dont_use $withdrawn_cells
}

# previous stage or the netlist
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# Constraints, with on-chip variation. Once both corners are read, each
# mode is timed at the slow and the fast corner, so that repairs see the
# scan shift mode too.
proc read_constraints {} {
  if {[info exists ::both_corners] && $::both_corners} {
    foreach {scene mode libraries} [list slow func LIBS fast func FAST_LIBS \
        shift_slow shift LIBS shift_fast shift FAST_LIBS] {
      set_mode $mode
      define_scene $scene -mode $mode -liberty $::env($libraries)
    }
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
  } else {
    read_sdc $::env(SDC)
  }
}

# Repair slew and load with scan_en and scan_mode free. Both modes hold them
# constant, so a plain repair leaves their nets alone however far cells have
# moved (scan_mode once reached the clock gates' SCE pins at 4.3 ns).
proc repair_design_with_scan_enable {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports [list $::scan_enable_port $::scan_mode_port]]
  }
  set_mode func
  repair_design
  read_constraints
}

# constraints and the wire model of the timed stages
proc load_constraints {} {
  read_constraints
  source $::env(RC_FILE)
}
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Loads on paths that are false for hold need no hold delay, but hold repair
# lumps each load with the other loads of its net, and the delay then eats
# the bound of a reset crossing. Give each such load a buffer of its own,
# kept from repair, and take that buffer's input back past the hold cells
# and the port's input buffer, which hold repair puts behind its delay.
proc free_loads_of_hold_delay {} {
  if {![info exists ::hold_free_loads]} {
    return
  }
  set block [ord::get_db_block]
  foreach pattern $::hold_free_loads {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "hold: no pin matches $pattern"
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      set load [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
      set own_name hold_free_[string map {. _ / _ \[ _ \] _ $ _} $name]
      set own [$block findInst $own_name]
      if {$own eq "NULL"} {
        set own [odb::dbInst_create $block [[ord::get_db] findMaster $::hold_free_buffer] $own_name]
        lassign [$inst getLocation] x y
        $own setLocation $x $y
        $own setPlacementStatus PLACED
        set own_net [odb::dbNet_create $block ${own_name}_net]
        set source [$load getNet]
        $load disconnect
        $load connect $own_net
        [$own findITerm X] connect $own_net
        [$own findITerm A] connect $source
        $own setDoNotTouch 1
        $own_net setDoNotTouch 1
      }
      set input [$own findITerm A]
      set net [$input getNet]
      set passed 0
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(hold|input)[0-9]+$} [$driver getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
        incr passed
      }
      if {$passed} {
        $own setDoNotTouch 0
        $input disconnect
        $input connect $net
        $own setDoNotTouch 1
      }
      puts "hold: $name on its own buffer from [$net getName], $passed repair cells passed"
    }
  }
}
