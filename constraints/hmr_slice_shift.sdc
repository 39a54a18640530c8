source /opt/signoff/sdc.tcl

# The tester drives both shift clocks from one 100 MHz source in phase, so they are timed together and the mode
# needs no crossing exceptions.
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they get twice the derate of the cells
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# scan shift on
set_case_analysis 1 [get_ports scan_en]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# data slew held below Liberty's 320 ps, the last index of every table, so no slew is timed at a table edge
set_max_transition 250 [current_design]

# The engine leaves 4.0 ns of the shift period outside its pins, and every slice port adds the 200 ps that a station
# port takes in the functional mode. The tester holds the resets in step with the shift clock.
set core [at_mean_arrival scan_clk]

# core side ports and chains
set core_inputs [get_ports {red_tdata red_tkeep red_tuser red_tlast red_tvalid blu_tdata blu_tkeep blu_tuser blu_tlast blu_tvalid
  egr_tready egr_port_busy time_now slice_id rst_n scan_in}]
set core_outputs [get_ports {red_tready blu_tready egr_tdata egr_tkeep egr_tuser egr_tdest egr_tlast egr_tvalid scan_out}]
set_input_delay {*}$core -max 4200 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4200 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring [at_mean_arrival scan_ring_clk]

# ring side ports and chain
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_ring_in}]
set ring_outputs [get_ports {ring_out_* scan_ring_out}]
set_input_delay {*}$ring -max 4200 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4200 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# red ingress group
group_path -name ingress_red -to [get_cells u_ingress_red.*]
# blue ingress group
group_path -name ingress_blue -to [get_cells u_ingress_blue.*]
# merge group
group_path -name merge -to [get_cells u_merge.*]
# buffer group
group_path -name buffer -to [get_cells u_buffer.*]
# replication group
group_path -name replicate -to [get_cells u_replicate.*]
# pacer group
group_path -name pacer -to [get_cells u_pacer.*]
# egress group
group_path -name egress -to [get_cells u_egress.*]
# ring node group
group_path -name ring_node -to [get_cells u_ring_node.*]
# register block group
group_path -name regs -to [get_cells u_regs.*]
