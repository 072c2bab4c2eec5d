# Abstract of the block

if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source [file dirname [file dirname [file normalize [info script]]]]/config.tcl
}
read_db $::env(VIEW_DB)

# block every layer in use over the whole die
set full_abstract $::env(VIEW_LEF).full
write_abstract_lef -bloat_occupied_layers $full_abstract

# signal layers by routing level
lassign [split $signal_layers -] lowest highest
set tech [[ord::get_db] getTech]
set low [[$tech findLayer $lowest] getRoutingLevel]
set high [[$tech findLayer $highest] getRoutingLevel]
set kept {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $low && $level <= $high} {
    lappend kept [$layer getName]
  }
}

# Keep the blockages of the signal layers only. The met5 straps stay as the
# supply pins, and the chip routes its own met5 wires between them.
set input [open $full_abstract]
set output [open $::env(VIEW_LEF) w]
set inside 0
set keep 1
set blocked {}
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {$words eq "OBS"} {
    set inside 1
  } elseif {$inside && $words eq "END"} {
    set inside 0
    set keep 1
  } elseif {$inside && [lindex $words 0] eq "LAYER"} {
    set keep [expr {[lindex $words 1] in $kept}]
    if {$keep} {
      lappend blocked [lindex $words 1]
    }
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
file delete $full_abstract

# every signal layer blocked
foreach layer $kept {
  if {$layer ni $blocked} {
    error "abstract: no blockage on $layer"
  }
}
puts "abstract: blockages on [join $blocked {, }]"
