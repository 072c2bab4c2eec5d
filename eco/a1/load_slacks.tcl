# Slack at the loads of the nets that the patch joins

set both_corners 1
source [file dirname [info script]]/../../flow/load.tcl
set ::clock_tree_built 1
load_constraints
foreach {scene rules} {slow max fast min shift_slow max shift_fast min} {
  read_spef -corner $scene $::env(SPEF_DIR)/final_$rules.spef
}

# Report every input pin on the named nets, the patch's own cells left out
set output [open $::env(LOAD_SLACKS) w]
puts $output "net\tpin\tsetup_ns\thold_ns"
set count 0
foreach name $::env(JOINED_NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "loads: no net $name"
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[lsearch -exact $::env(PATCH_CELLS) [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      continue
    }
    puts $output [format "%s\t%s\t%.3f\t%.3f" $name $pin_name [get_property $pin slack_max] [get_property $pin slack_min]]
    incr count
  }
}
close $output
puts "loads: $count load pins on [llength $::env(JOINED_NETS)] nets"
