# Clock tree settings of xtc

# tree builder
# Leaves aim at a slew of 0.26 ns at ss. The tree builder then reaches about
# 0.21 ns, which is 0.14 ns at typical against sign-off's limit of 0.15 ns on
# register clock pins. Fuller leaves (0.45 ns) took a level off the tree but
# broke that limit (run 12).
set cts_max_slew 0.35
set cts_leaf_slew 0.26
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_16
# Only clock buffers: the levels below take the builder's cells as plain
# buffers, and with the spares in it once chose the inverting bufinv_16.
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_strong_buffer sky130_fd_sc_hd__clkbuf_16
set cts_strong_inverter sky130_fd_sc_hd__clkinv_16
# Repair before the tree sizes the SRAM port gates for their bare pin; at the
# pin they take the wrapper's size again.
set cts_pin_gate sky130_fd_sc_hd__sdlclkp_4
# A spare flip-flop hangs on the nearest free leaf within this many um, or
# else on a branch of its own from the nearest upper-level net: a pre-leaf
# buffer there and a leaf at the flip-flop, each sized from its list so that
# the flip-flop lands nearest the median register.
set spare_leaf_reach 100
set spare_branch_buffer sky130_fd_sc_hd__clkbuf_8
set spare_leaf_buffer sky130_fd_sc_hd__clkbuf_4
set spare_branch_buffers {sky130_fd_sc_hd__clkbuf_8}
set spare_branch_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}

# measured sizing of the placed tree, each family from slowest to fastest
set clock_speed_rounds 12
set clock_speed_window 0.03
set clock_speed_order {
  {clkdlybuf4s50_2 clkdlybuf4s25_2 clkdlybuf4s18_2 clkdlybuf4s15_2 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
  {sdlclkp_1 sdlclkp_2 sdlclkp_4}
  {clkinv_4 clkinv_8 clkinv_16}
}

# levels above the leaves
# The tree above the leaves is built by level to a budget (clock_levels.tcl
# and clock_plan.py): a trunk, upper levels of strong inverters with a driver
# of its own at each branch point, and over each few leaves a strong buffer or
# a copy of their clock gate. The plan splits the pre-leaf groups until a
# buffer's load is within clock_plan_buffer_load and a gate copy's within
# clock_plan_gate_load (pF, at clock_plan_wire_pf_per_um, the capacitance per
# um of release 1.0's routed clock trunk as sign-off extracts it), splits the
# upper levels into the given parts from the top, keeps each trunk wire within
# clock_plan_trunk_span, and starts from the port's arrival at the trunk's
# first inverter as the first build read it (run 16). CLOCK_STRUCTURE=builder
# keeps the tree builder's own tree of releases 1.0 and 1.1; the other
# structures of run 12 are in the history at release 1.1. A gate copy over
# one leaf is faster than one over two, so the gate load is set low enough
# that most copies drive a single leaf and arrive alike (run 19). The last
# upper level's parts are halved again while a driver's load is over
# clock_plan_upper_load (pF), which leaves room on each upper-level net for
# the spare flip-flops' branches (run 22).
set clock_structure levels
if {[info exists ::env(CLOCK_STRUCTURE)]} {
  set clock_structure $::env(CLOCK_STRUCTURE)
}
if {$clock_structure ni {levels builder}} {
  error "clock_config: CLOCK_STRUCTURE is levels or builder"
}
set clock_plan_buffer_load 0.17
set clock_plan_gate_load 0.025
set clock_plan_arities {2 4 4}
set clock_plan_upper_load 0.25
set clock_plan_upper_sizes {clkinv_8 clkinv_16}
set clock_plan_trunk_span 850
set clock_plan_wire_pf_per_um 0.00016
set clock_plan_port_arrival 0.15
