source /opt/signoff/sdc.tcl

# The tester drives both shift clocks from one 100 MHz source in phase.
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, with the memories' own derate inside the slice views
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift on
set_case_analysis 1 [get_ports scan_en]

# Every chain keeps to one clock, so the paths between the two shift clocks carry no scan data and are timed as
# asynchronous. Setup across is bounded to one shift period without clock latency, and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_ring_clk]
# the same bound from the ring side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]
# no hold check into the ring side
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_ring_clk]
# no hold check into the core side
set_false_path -hold -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# data slew held below Liberty's 320 ps, the last index of every table, so no slew is timed at a table edge
set_max_transition 250 [current_design]

# 40% of the shift period lies outside the pins. The tester holds the resets in step with the shift clock.
set core [at_mean_arrival scan_clk]

# core side ports and chains
set core_inputs [get_ports {red_tdata red_tkeep red_tuser red_tlast red_tvalid blu_tdata blu_tkeep blu_tuser blu_tlast blu_tvalid
  egr_tready time_sync rst_n scan_in slice_scan_in}]
set core_outputs [get_ports {red_tready blu_tready egr_tdata egr_tkeep egr_tuser egr_tlast egr_tvalid scan_out slice_scan_out}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring [at_mean_arrival scan_ring_clk]

# ring side ports and chains
set ring_inputs [get_ports {ring_in_data ring_in_valid ring_in_first ring_rst_n scan_ring_in slice_scan_ring_in}]
set ring_outputs [get_ports {ring_out_data ring_out_valid ring_out_first scan_ring_out slice_scan_ring_out}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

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
