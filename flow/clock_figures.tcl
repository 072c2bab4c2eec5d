# Clock tree figures

# Late and early arrival of the rising clock edge at a pin, in one scene
proc clock_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock: no rising $clock edge at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Cells on the clock path from the port to a pin
proc clock_depth {pin} {
  set depth 0
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return $depth
    }
    set cell [get_cells -of_objects $driver]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] > 1} {
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
    }
    incr depth
  }
}

# Insertion, skew, SRAM clock pins against their read-data registers and
# port registers against the mean, at each corner
proc report_clock_figures {clock scenes macro_ports file} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }

  # registers on paths from and to the ports
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  set port_registers [lsort -unique $port_registers]

  set out [open $file w]
  foreach scene $scenes {
    set late_of [dict create]
    foreach pin $sinks {
      dict set late_of [get_full_name $pin] [lindex [clock_arrival $pin $scene $clock] 1]
    }
    set times [dict values $late_of]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "clock %s %s: %d sinks, insertion %.3f ns, earliest %.3f ns, mean %.3f ns, skew %.3f ns" \
      $clock $scene [llength $times] $latest $earliest $mean [expr {$latest - $earliest}]]
    puts $line
    puts $out $line

    # SRAM clock pins
    foreach {macro_pin registers} $macro_ports {
      set pin [get_pins $macro_pin]
      set pin_time [dict get $late_of [get_full_name $pin]]
      set register_times {}
      set register_depths {}
      foreach register [get_cells $registers] {
        set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
        lappend register_times [dict get $late_of [get_full_name $clock_pin]]
        lappend register_depths [clock_depth $clock_pin]
      }
      set line [format "  %-26s %.3f ns, depth %d; read registers %.3f to %.3f ns, depth %s; margin %+.3f ns" \
        $macro_pin $pin_time [clock_depth $pin] [tcl::mathfunc::min {*}$register_times] \
        [tcl::mathfunc::max {*}$register_times] [join [lsort -unique -integer $register_depths] ,] \
        [expr {[tcl::mathfunc::min {*}$register_times] - $pin_time}]]
      puts $line
      puts $out $line
    }

    # port registers
    set worst 0.0
    set worst_name ""
    foreach name $port_registers {
      set clock_pin [get_pins -quiet $name/CLK]
      if {$clock_pin eq "" || ![dict exists $late_of [get_full_name $clock_pin]]} {
        continue
      }
      set gap [expr {abs([dict get $late_of [get_full_name $clock_pin]] - $mean)}]
      if {$gap > $worst} {
        set worst $gap
        set worst_name $name
      }
    }
    set line [format "  port registers: %d, farthest from the mean %.3f ns (%s)" [llength $port_registers] $worst $worst_name]
    puts $line
    puts $out $line
  }
  close $out
}
