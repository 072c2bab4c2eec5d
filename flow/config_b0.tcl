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

# The coefficient column is 1,466 um tall with its halos in a 1,583 um core,
# so east-west wires cross it only through the gap between its two macros.
# A wider gap carries them, the deconvolution stage stands west of the
# column and the adaptation unit east of it, so that few wires cross.
set coefficient_spacing 140.0
set deconv_length 350.0
set adapt_east 1

# The core reset's release reaches the north-east corner over 4 mm from the
# reset pin at the south-west corner and missed the 0.3 ns setup margin at
# global route (+0.198 ns). At the core's middle the pin's own path, which
# has half a period, missed by 0.276 ns, so the synchronizer stands at the
# east end of the input region, about 1.6 mm from the pin.
set core_reset_past_input 1

# timing repair
# The reset synchronizers' first stages are false for hold, and hold repair
# had put them behind a 0.93 ns delay cell on hresetn, which left the
# crossing's 12 ns bound +0.003 ns.
set hold_free_loads {u_rst_fab.stage1*/D u_rst_core.stage1*/D}
set hold_free_buffer sky130_fd_sc_hd__buf_2

# spare cells
# Global placement leaves a few cells over the west banks' halos, whose
# nearest free edge is the core's own edge, where no row stands.
set spare_edge_margin 20.0
# Every spare takes a tie of its own beside it, so that no tie net runs over
# another spare's inputs and each input keeps its access point.
set spare_tie_each_cell 1
# Spare flip-flops stand only in the fewest clusters that put one of each
# domain within this many um of every register of the domain. The 30 um left
# of the 250 um reach covers the flip-flop's place in its cluster and
# legalization.
set spare_flop_radius 220.0
# Every spare flip-flop gets a branch of its own once the clock tree is sized,
# none a free leaf.
set spare_flops_on_branches 1
# The B input of xor2_2 is a met1 strip over the A input. Tied to the same
# net, the router joined the two with a via beside the cell's own contact
# and broke the mcon spacing rule, so B takes the tie's HI output.
set spare_high_inputs {{xor2_2 B}}
