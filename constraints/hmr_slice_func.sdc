source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 960 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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

# scan shift off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# data slew held below Liberty's 320 ps, the last index of every table, so no slew is timed at a table edge
set_max_transition 250 [current_design]

# A budget is the time that lies outside the slice pin. North inputs take the engine's budget plus 100 ps: on the closing
# engine layout the slices' registers led the top's mean clock arrival by 44.6 ps, and the top put 43.1 ps between the
# north pin and the slice pin (port wire, input buffer and the hold buffer that the slice pins' hold margin asks for).
# North outputs take the engine's budget plus 40 ps of port buffer and wire, since that clock offset helps them. The ring
# takes the engine's budget plus 100 ps of wire, and ports that meet a station register in the band take 200 ps (clock
# to output or setup, 150 um of buffered wire and 25 ps of band-to-slice clock offset).
set core [at_mean_arrival clk]

# red and blue ingress
set ingress [get_ports {red_tdata red_tkeep red_tuser red_tlast red_tvalid blu_tdata blu_tkeep blu_tuser blu_tlast blu_tvalid}]
set_input_delay {*}$core -max 485 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 425 [get_ports {red_tready blu_tready}]
set_output_delay {*}$core -min 0 [get_ports {red_tready blu_tready}]

# egress to the station
set egress [get_ports {egr_tdata egr_tkeep egr_tuser egr_tdest egr_tlast egr_tvalid}]
set_output_delay {*}$core -max 200 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 200 [get_ports {egr_tready egr_port_busy}]
set_input_delay {*}$core -min 0 [get_ports {egr_tready egr_port_busy}]

# time, reset and slice number from the station
set station [get_ports {time_now rst_n slice_id}]
set_input_delay {*}$core -max 200 $station
set_input_delay {*}$core -min 0 $station

# core scan chains, idle in this mode
set_input_delay {*}$core -max 200 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 200 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

set ring [at_mean_arrival ring_clk]

# register ring
set ring_inputs [get_ports {ring_in_data ring_in_valid ring_in_first ring_rst_n}]
set_input_delay {*}$ring -max 2100 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data ring_out_valid ring_out_first}]
set_output_delay {*}$ring -max 2100 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring scan chain, idle in this mode
set_input_delay {*}$ring -max 2100 [get_ports scan_ring_in]
set_input_delay {*}$ring -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring -max 2100 [get_ports scan_ring_out]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]

# clk and ring_clk are asynchronous, and every crossing passes a synchronizer or holds its data for a synchronized
# strobe. Setup across is bounded to one core period without clock latency, and hold is not checked.
set_max_delay 960 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring side
set_max_delay 960 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check into the ring side
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check into the core side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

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
