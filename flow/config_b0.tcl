# Settings of revision B0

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
