# Layout settings of xtc

# floorplan
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
# Outline fixed at RTL freeze from 45% utilization at 1.4 to 1
set core_width 2955.04
set core_height 2110.72
set core_margin_x 10.12
set core_margin_y 10.88
set macro_halo 20.0
set macro_spacing 60.0
set outer_channel 100.0
set macro_top_grid 6.9
set macro_top_offset 0.8
set trace_banks {u_tb0 u_tb1 u_tb2 u_tb3 u_tb4 u_tb5}
set coefficient_macros {u_cm0 u_cm1}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# pins
set horizontal_pin_layer met3
set vertical_pin_layer met2

# routing
set signal_layers met1-met4
set clock_layers met3-met4

# power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.4
set met5_strap_width 1.6
set met5_strap_spacing 1.8
set met5_strap_pitch 41.4

# scan
set clock_core_chains {0 1 2 3 4 5 6}
set fabric_chains {7}
set scan_enable_port scan_en
set scan_mode_port scan_mode
set sync_first_stages {*.stage1*}

# placement
set place_density 0.55
set read_band 25.0
set read_margin 5.0
set lane_band 160.0
set input_width 350.0
set reset_box 30.0

# clock tree
# Leaves aim at a slew of 0.26 ns at ss. The tree builder then reaches about
# 0.21 ns, which is 0.14 ns at typical against sign-off's limit of 0.15 ns on
# register clock pins. Fuller leaves (0.45 ns) took a level off the tree but
# broke that limit (run 12).
set cts_max_slew 0.35
set cts_leaf_slew 0.26
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set cts_strong_buffer sky130_fd_sc_hd__clkbuf_16
set cts_strong_inverter sky130_fd_sc_hd__clkinv_16
# Repair before the tree sizes the SRAM port gates for their bare pin; at the
# pin they take the wrapper's size again.
set cts_pin_gate sky130_fd_sc_hd__sdlclkp_4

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
# that most copies drive a single leaf and arrive alike (run 19).
set clock_structure levels
if {[info exists ::env(CLOCK_STRUCTURE)]} {
  set clock_structure $::env(CLOCK_STRUCTURE)
}
if {$clock_structure ni {levels builder}} {
  error "config: CLOCK_STRUCTURE is levels or builder"
}
set clock_plan_buffer_load 0.17
set clock_plan_gate_load 0.025
set clock_plan_arities {2 4 4}
set clock_plan_trunk_span 850
set clock_plan_wire_pf_per_um 0.00016
set clock_plan_port_arrival 0.15

# timing repair
# The plan keeps 0.3 ns of setup slack at ss for the ECO's added wire
# capacitance, so repair aims a little above it.
set setup_margin 0.35
set hold_margin 0.1

# antennas
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_buffer sky130_fd_sc_hd__buf_8

# decap and fill
set decap_target 100.0
set decap_cells {sky130_fd_sc_hd__decap_12 0.020 sky130_fd_sc_hd__decap_8 0.013 sky130_fd_sc_hd__decap_6 0.010 sky130_fd_sc_hd__decap_4 0.006 sky130_fd_sc_hd__decap_3 0.004}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
