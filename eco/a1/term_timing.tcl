# Timing of each term of the revision A1 patch

set both_corners 1
source [file dirname [info script]]/../../flow/load.tcl
set ::clock_tree_built 1
load_constraints

# Wires from placement before routing, or the routed parasitics after it
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  foreach {scene rules} {slow max fast min shift_slow max shift_fast min} {
    read_spef -corner $scene $::env(SPEF_DIR)/final_$rules.spef
  }
  set wires routed
} else {
  estimate_parasitics -placement
  set wires placement
}

# Each term by the pins that it drives: the patch's cells and the registers
# that take its nets
set terms {
  revision      {_36255_/B}
  irq_set_decode {_36352_/X}
  irq_set_strobe {spare_adapt_17_inv_2/Y}
  irq_set_bit0  {spare_adapt_17_a21o_2/X}
  irq_set_bit1  {spare_adapt_11_a21o_2/X}
  overflow      {spare_adapt_3_a21o_2/X}
  overflow_read {spare_adapt_9_mux2_2/X}
}
set output [open $::env(TERM_TIMING) w]
puts $output "term\tpin\twires\tsetup_ns\thold_ns"
foreach {term pins} $terms {
  foreach pin $pins {
    set through [get_pins $pin]
    set setup [get_property $through slack_max]
    set hold [get_property $through slack_min]
    puts $output [format "%s\t%s\t%s\t%.3f\t%.3f" $term $pin $wires $setup $hold]
    puts [format "terms: %-15s %-26s setup %7.3f ns  hold %7.3f ns (%s)" $term $pin $setup $hold $wires]
  }
}
close $output
