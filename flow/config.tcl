# Layout settings of xtc

# floorplan
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set core_utilization 0.45
set core_aspect 1.4
set core_margin 10.0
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
set sync_first_stages {*.stage1*}

# placement
set place_density 0.55
