# Settings of revision B0

# B0 takes A0's settings and changes those below.
source [file join [file dirname [file normalize [info script]]] config.tcl]

# kit
# B0 reads the updated kit from synthesis on. Synthesis and every layout
# stage keep out the cells that the update withdraws.
set withdrawn_cells {
  sky130_fd_sc_hd__mux2_1
  sky130_fd_sc_hd__mux4_1
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkinv_1
  sky130_fd_sc_hd__dlygate4sd1_1
}

# floorplan
# A0's arrangement at A0's core width, lowered to 60% starting utilization:
# 2,807,171 um2 of cells with scan flip-flops and SRAMs over 582 rows.
set core_width 2955.04
set core_height 1583.04

# Band rule: 20 um halo, 25 um read band and 160 um lane band in front of
# each trace bank's read side, and 250 um more where it faces a coefficient
# macro.
set lane_band_min 205.0
set coefficient_band_min 250.0

# No cell between facing control sides of two macros, and the clock trunk
# keeps out of those gaps.
set block_control_gaps 1
set clock_trunk_keepouts 1

# placement
# The input logic stands between the lane bands at the west end, which are
# 139.5 um apart in B0 against about 670 um in A0, so its region is longer.
set input_width 800.0
