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

# The clock tree's own settings are in clock_config.tcl. Only the clock tree
# stage reads them, so a change there does not rerun the floorplan.

# Spare cells
# About 2% of the standard cells in clusters of one cell of each kind. The
# cover radius leaves 50 um of the 250 um reach to legalization and to cells
# that later stages add beside those placed now, and the free area, where
# later stages may add buffers, is covered within 230 um.
set spare_prefix spare_
set spare_share 0.02
set spare_cover_radius 200.0
set spare_free_radius 230.0
set spare_site_grid 20.0
set spare_trunk_half_width 25.0
set spare_kinds {inv_2 inv_4 nand2_2 nand2_4 nor2_2 nor2_4 a21o_2 o21a_2 xor2_2 xnor2_2 mux2_2 buf_8}
set spare_flop sdfrtp_1
set spare_gate sdlclkp_4
set spare_gate_buffer clkbuf_8
set spare_tie conb_1
set spare_regions {
  input {u_tin.*}
  lanes {u_lanes.* u_xsum.* u_tb*}
  output {u_deconv.* u_tout.*}
  adapt {u_adapt.* u_divider.*}
  seq {u_seq.*}
  coef {u_coef.*}
  host {u_ahb.* u_cdc.* u_rst_fab.*}
}

# REVISION tie cells, one a bit
set revision_ties {u_ahb.g_revision*.u_revision_tie.u_cell}
set revision_bits 8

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
