# Suining-XTC scan shift mode

# Shift clocks
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name hclk -period $shift_period [get_ports hclk]

# Clock margins
set_clock_uncertainty -setup 0.36 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their only timing view is the typical one.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test inputs
# Hold scan_mode and scan_en at 1, as the test program does while it shifts.
# scan_mode bypasses the reset synchronizers and deselects the SRAMs. scan_en
# puts every scan flip-flop on its chain and opens every clock gate through its
# test enable, held at 1 here and at 0 in the functional mode, so no mode times
# it. The test program changes it only between shift and capture with both
# clocks stopped, so its delay through the scan_en tree is no timed path. That
# needs the tester to wait at least one shift period (40 ns) before the next
# edge.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold hresetn inactive, which the test program must do while it shifts.
# With its synchronizer bypassed it would otherwise clear core registers
# straight from an hclk port, and its 10 ns budget would leave only 2 ns of
# the 12 ns crossing bound inside the block. rst_core_n stays timed, because
# its bypassed clears are in its own clock domain.
set_case_analysis 1 [get_ports hresetn]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# Hold every pin to 0.75 ns. The SRAM address and mask pins take this limit
# in place of their own 40 ps, which is only the edge of the macro's
# characterization, and their setup and hold tables are flat.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# Core clock ports
set core_edge [at_mean_arrival clk_core]
set core_in [get_ports {rst_core_n tin_valid tin_last tin_data[*] tout_ready}]
set core_out [get_ports {tin_ready tout_valid tout_last tout_data[*]}]
set_input_delay {*}$core_edge -max 10.0 $core_in
set_input_delay {*}$core_edge -min 0.0 $core_in
set_output_delay {*}$core_edge -max 10.0 $core_out
set_output_delay {*}$core_edge -min 0.0 $core_out

# Core scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 10.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# AHB-Lite slave
set fabric_edge [at_mean_arrival hclk]
set host_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set host_out [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric_edge -max 10.0 $host_in
set_input_delay {*}$fabric_edge -min 0.0 $host_in
set_output_delay {*}$fabric_edge -max 10.0 $host_out
set_output_delay {*}$fabric_edge -min 0.0 $host_out

# Fabric scan chain
set_input_delay {*}$fabric_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# Crossings
set crossing_delay 12.0

# Register copies
# Bound the load request toggle and drop its hold check, because the tester
# clocks are not in phase and the toggle enters clk_core through a two-flop
# synchronizer.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_cdc.load_request*] -to [get_cells u_cdc.u_sync_load_request.stage1*]
set_false_path -hold -from [get_cells u_cdc.load_request*] -to [get_cells u_cdc.u_sync_load_request.stage1*]

# Bound the held register values and drop their hold check. They settle two
# core cycles before the synchronized request lets the copies take them, and
# hold until its acknowledge. Revision B0 keeps them through a fabric reset,
# while A0 and A1 clear them with it.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_cdc.config_hold*] -to [get_cells u_cdc.config_copy*]
set_false_path -hold -from [get_cells u_cdc.config_hold*] -to [get_cells u_cdc.config_copy*]

# Bound the load acknowledge toggle and drop its hold check, because it
# returns to hclk through a two-flop synchronizer.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_cdc.load_ack*] -to [get_cells u_cdc.u_sync_load_ack.stage1*]
set_false_path -hold -from [get_cells u_cdc.load_ack*] -to [get_cells u_cdc.u_sync_load_ack.stage1*]

# Access handshake
# Bound the access request toggle and drop its hold check, because it enters
# clk_core through a two-flop synchronizer.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_cdc.access_request*] -to [get_cells u_cdc.u_sync_access_request.stage1*]
set_false_path -hold -from [get_cells u_cdc.access_request*] -to [get_cells u_cdc.u_sync_access_request.stage1*]

# Bound the held write flag, address and data and drop their hold check.
# They settle two core cycles before the synchronized request takes them, and
# hold until its acknowledge. Revision B0 keeps them through a fabric reset,
# while A0 and A1 clear them with it.
set access_held [get_cells {u_cdc.access_write* u_cdc.access_address* u_cdc.access_wdata*}]
set access_taken [get_cells {u_cdc.request_write* u_cdc.request_address* u_cdc.request_wdata*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $access_held -to $access_taken
set_false_path -hold -from $access_held -to $access_taken

# Bound the access acknowledge toggle and drop its hold check, because it
# returns to hclk through a two-flop synchronizer.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_cdc.access_ack*] -to [get_cells u_cdc.u_sync_access_ack.stage1*]
set_false_path -hold -from [get_cells u_cdc.access_ack*] -to [get_cells u_cdc.u_sync_access_ack.stage1*]

# Bound the held answer and drop its hold check. It settles two hclk cycles
# before the synchronized acknowledge takes it. The start is named by its
# clock, because the fabric registers that take the answer share its names.
set answer_taken [get_cells {u_cdc.answer_error_h* u_cdc.answer_data_h*}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to $answer_taken
set_false_path -hold -from [get_clocks clk_core] -to $answer_taken

# Status synchronizers
# Bound the core-up and idle levels and drop their hold check, because hclk
# samples them through two-flop synchronizers.
set status_held [get_cells {u_cdc.core_up* u_cdc.idle_core*}]
set status_taken [get_cells {u_cdc.u_sync_core_up.stage1* u_cdc.u_sync_idle.stage1*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $status_held -to $status_taken
set_false_path -hold -from $status_held -to $status_taken

# Interrupt toggles
# Bound the event toggles and their acknowledges and drop their hold check,
# because each bit crosses through a two-flop synchronizer.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_cdc.event_toggle*] -to [get_cells u_cdc.u_sync_event.stage1*]
set_false_path -hold -from [get_cells u_cdc.event_toggle*] -to [get_cells u_cdc.u_sync_event.stage1*]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_cdc.event_ack*] -to [get_cells u_cdc.u_sync_event_ack.stage1*]
set_false_path -hold -from [get_cells u_cdc.event_ack*] -to [get_cells u_cdc.u_sync_event_ack.stage1*]
