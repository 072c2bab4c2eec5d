# Clock arrival at every sink

foreach name {CLOCK_DESIGN CLOCK_LIBS CLOCK_SDC CLOCK_PARASITICS CLOCK_NAME CLOCK_CORNER CLOCK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_arrivals: $name is not set"
  }
}
set clock_name $::env(CLOCK_NAME)

# read the corner's libraries
foreach liberty $::env(CLOCK_LIBS) {
  read_liberty $liberty
}

# read the layout
if {[string match *.odb $::env(CLOCK_DESIGN)]} {
  read_db $::env(CLOCK_DESIGN)
} else {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DESIGN)
}
set block [ord::get_db_block]

# count clock pins on the port's own net, which holds them all before the tree
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_arrivals: no port $clock_name with a net"
}
set on_port 0
foreach pin [get_pins -of_objects [get_nets [[$port getNet] getName]]] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
    incr on_port
  }
}
set tree [expr {$on_port == 0}]

# read the constraints and propagate the clocks
set ::clock_tree_built $tree
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# read or estimate parasitics
if {$::env(CLOCK_PARASITICS) eq "estimate"} {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_PARASITICS)
}

# count clock nets that the parasitics leave out
set unannotated {}
if {$::env(CLOCK_PARASITICS) ne "estimate"} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  foreach line [split $report "\n"] {
    dict set unannotated [string trim $line] 1
  }
}
set bare_clock_nets 0
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"] {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      puts "clock_arrivals: no parasitics on the clock net of [get_full_name $pin]"
      incr bare_clock_nets
    }
  }
}

# collect macro clock pins, then register clock pins, which include the macros again
set clock [get_clocks $clock_name]
set sinks {}
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] ne "BLOCK"} {
    continue
  }
  dict set macros [$instance getName] 1
  foreach pin [get_pins -of_objects [get_cells [$instance getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks macro $pin
    }
  }
}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    lappend sinks register $pin
  }
}

# Report the timer's own summary. It also brings the timing up to date, without
# which some builds of the timer crash on the first arrival query.
report_clock_latency -clock $clock_name

# write the rising edge's late and early arrival, counted from the clock edge
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
set out [open $::env(CLOCK_OUT) w]
puts $out "# corner $::env(CLOCK_CORNER)"
puts $out "# parasitics [expr {$::env(CLOCK_PARASITICS) eq {estimate} ? {estimate} : {spef}}]"
puts $out "# tree [expr {$tree ? {yes} : {no}}] $on_port"
puts $out "# unannotated $bare_clock_nets"
foreach {kind pin} $sinks {
  set clocks [lmap item [get_property $pin clocks] {get_name $item}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$clock_name ni $clocks || $late eq "" || $early eq ""} {
    puts $out [join [list $kind [get_full_name $pin] none none] "\t"]
    continue
  }
  puts $out [join [list $kind [get_full_name $pin] [expr {$late - $rise}] [expr {$early - $rise}]] "\t"]
}
close $out
puts "clock_arrivals: [expr {[llength $sinks] / 2}] sinks of $clock_name written to $::env(CLOCK_OUT)"
