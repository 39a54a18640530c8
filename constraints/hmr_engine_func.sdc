source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 960 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, with the memories' own derate inside the slice views
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# data slew held below Liberty's 320 ps, the last index of every table, so no slew is timed at a table edge
set_max_transition 250 [current_design]

set core [at_mean_arrival clk]

# red and blue ingress, the MAC abuts
set ingress [get_ports {red_tdata red_tkeep red_tuser red_tlast red_tvalid blu_tdata blu_tkeep blu_tuser blu_tlast blu_tvalid}]
set_input_delay {*}$core -max 385 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 385 [get_ports {red_tready blu_tready}]
set_output_delay {*}$core -min 0 [get_ports {red_tready blu_tready}]

# egress, the traffic manager abuts
set egress [get_ports {egr_tdata egr_tkeep egr_tuser egr_tlast egr_tvalid}]
set_output_delay {*}$core -max 430 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 430 [get_ports egr_tready]
set_input_delay {*}$core -min 0 [get_ports egr_tready]

# time input
set_input_delay {*}$core -max 530 [get_ports time_sync]
set_input_delay {*}$core -min 0 [get_ports time_sync]

# core scan chains get only 20 ps outside, since the tester drives them only in shift and they are static here
set_input_delay {*}$core -max 20 [get_ports {scan_in slice_scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_in slice_scan_in}]
set_output_delay {*}$core -max 20 [get_ports {scan_out slice_scan_out}]
set_output_delay {*}$core -min 0 [get_ports {scan_out slice_scan_out}]

set ring [at_mean_arrival ring_clk]

# register ring
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_data ring_in_valid ring_in_first}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data ring_in_valid ring_in_first}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_data ring_out_valid ring_out_first}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data ring_out_valid ring_out_first}]

# ring scan chains get only 20 ps outside, since the tester drives them only in shift and they are static here
set_input_delay {*}$ring -max 20 [get_ports {scan_ring_in slice_scan_ring_in}]
set_input_delay {*}$ring -min 0 [get_ports {scan_ring_in slice_scan_ring_in}]
set_output_delay {*}$ring -max 20 [get_ports {scan_ring_out slice_scan_ring_out}]
set_output_delay {*}$ring -min 0 [get_ports {scan_ring_out slice_scan_ring_out}]

# The resets are asynchronous and enter three-stage synchronizers. Each pin gets a clock only so that the timer
# launches there, the wire to the first stage is bounded to one core period without clock latency, and hold is
# not checked.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 960 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check from the reset pins
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous, and every crossing passes a synchronizer or holds its data for a synchronized
# strobe. Setup across is bounded to one core period without clock latency, and hold is not checked.
set_max_delay 960 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring side
set_max_delay 960 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check into the ring side
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check into the core side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Each unit group names only the cells that end paths, which are the registers, memories and clock gates of the
# unit. A list of every cell gives the same groups but slows each search that sorts paths into them. Some units
# have no clock gate, so that lookup is quiet.
proc path_ends {cells} {
  concat [get_cells -quiet $cells -filter is_clock_gate] [get_cells -of_objects [get_pins $cells/* -filter is_register_clock]]
}
# crossbar and stations group
group_path -name crossbar -to [path_ends u_crossbar.*]
# time base group
group_path -name time_base -to [path_ends u_time_base.*]
# ring root group
group_path -name ring_root -to [path_ends u_ring_root.*]
# slice pins group, the eight hardened slices themselves, whose views hold no register before layout
group_path -name slices -to [get_cells u_slice*]
