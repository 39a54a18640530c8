# kit
set kit(platform) $::env(FLOW_HOME)/platforms/asap7
set kit(site) asap7sc7p5t
set kit(tap) TAPCELL_ASAP7_75t_R
set kit(macros) {
  fakeram_256x128
  fakeram_256x64
  fakeram7_256x34
  fakeram7_256x32
  fakeram7_128x64
  fakeregfile_128x64
}
set kit(extra_libs) {}
set kit(extra_lefs) {}

# floorplan
# utilization is the final figure, so the netlist's area is scaled by the growth that
# scan, taps, repair, the clock tree and hold buffers bring after synthesis, measured on
# the slice routed at 4269e5a: 7,452 um2 finished with taps over 6,512 um2 of netlist and scan.
# At 0.53 that netlist needs a 22,836 um2 die, over the slice's 22,500 and the engine's
# 280,000, so the slice is packed to 0.56.
set floorplan(utilization) 0.56
set floorplan(growth) 1.14
set floorplan(sized_by_utilization) 1
set floorplan(core_margin) 1.08
set floorplan(north_share) 0.45
set floorplan(tap_distance) 25

# routing
set routing(signal) M2-M6
set routing(clock) M2-M6
set routing(clock_wire_layer) M5
set routing(pin_horizontal) M4
set routing(pin_vertical) M5
set routing(supply_pins) M6

# macros
# every fakeram pin sits on one vertical edge, so pairs face each other across a channel
# wide enough for the hold buffers on their inputs
set macros(halo) 2.0
set macros(west_channel) 10.0
set macros(bank_channel) 14.0
set macros(pair_gap) 5.4
set macros(east_channel) 10.0
set macros(merge_state) *u_merge_state*
set macros(replication_list) *u_replication_list*
set macros(banks) {*u_bank0* *u_bank1* *u_bank2* *u_bank3*}
set macros(descriptors) *u_descriptors*
set macros(wheel) *u_wheel*
set macros(south_row) {
  *u_departure* 0.28
  *u_header_a*  0.62
  *u_header_b*  0.80
}

# pins
# each edge lists port patterns and the stretch of the edge they share, as fractions of
# its length, in bit order from west to east or from south to north
set pins(north) {
  {red_tdata* red_tkeep* red_tuser* red_tlast red_tvalid red_tready} 0.02 0.49
  {blu_tdata* blu_tkeep* blu_tuser* blu_tlast blu_tvalid blu_tready} 0.51 0.98
}
set pins(south) {
  {ring_clk ring_rst_n rst_n slice_id* scan_en time_now*} 0.02 0.30
  {egr_tdata* egr_tkeep* egr_tuser* egr_tdest* egr_tlast egr_tvalid egr_tready egr_port_busy*} 0.34 0.98
}
set pins(west) {
  {ring_in_data* ring_in_valid ring_in_first scan_ring_in} 0.30 0.70
}
set pins(east) {
  {ring_out_data* ring_out_valid ring_out_first scan_ring_out} 0.30 0.70
}
set pins(points) {
  clk south 0.50
}
set pins(scan_strips) {
  scan_in north
  scan_out south
}

# power grid
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_offset) 0.3
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 5.4
set pdn(m6_offset) 0.513

# scan
set scan(enable) scan_en
set scan(max_length) 450
set scan(chains) {
  clk      scan_in      scan_out
  ring_clk scan_ring_in scan_ring_out
}
set scan(async_inputs) {}
set scan(swap) {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# placement
set place(density) 0.60
set place(seed) 1

# setup margins
# a stage fails when a group's WNS in ps is below its floor. Before placement the netlist
# is neither sized nor buffered, so a fifth of the period is allowed. Placement keeps
# 48 ps for what the clock tree and routing give back.
set margin(floorplan) -200
set margin(pdn) -200
set margin(place) -48
# after the tree and at global route the wires are still estimated, and each of those
# stages must foretell the extracted WNS within 25 ps, so neither may miss by more. On
# the first route the tree read 14 ps and global route 0.5 ps under the extracted WNS.
# The ECO and final stages read extracted parasitics, as sign-off does, and must meet.
set margin(cts) -25
set margin(route) -25
set margin(eco) 0
set margin(final) 0
# every stage from the tree on repairs hold at FF, so hold must meet there
set margin(hold) 0

# Each stage's WNS plus its prediction is the extracted WNS that it foretells. The later
# stages repair setup up to their aims, so placement and the tree read below the finished
# slice. Each value is the mean offset of the fifth route (7ef80d9) and the route of
# dfcceb2, and the route stage covers global and detailed routing.
set prediction(place) 14
set prediction(cts) 20
set prediction(route) -1

# clock tree
# skew is held under the 50 ps slice budget with 5 ps kept for routing, and the sink slew
# aim at SS keeps the typical corner's clock pins under 60 ps
set cts(max_skew) 45
set cts(max_sink_slew) 60
set cts(buffers) BUFx*
# the ring tree is delayed one buffer at a time, about 25 ps each at SS, until it lags
# clk by less than half of that
set cts(ring_delay_cell) BUFx4_ASAP7_75t_L
set cts(ring_delay_step) 12
set cts(ring_delay_limit) 24
# corners of every stage from the tree on
set cts(corners) {ss ff}

# repair
# cells that may stand alone at a port, and the buffer that the others get
set repair(port_cells) {BUF* INV* HB* CKINV*}
set repair(port_buffer) BUFx4_ASAP7_75t_R
# fakeram inputs need about 50 ps of hold, so the delay cells are let in for hold repair
# alone. Flat timing at the engine reads block hold 4 to 6 ps worse than the block alone,
# so hold keeps 10 ps in hand.
set repair(hold_margin) 10
# setup aims above zero by what the later stages are expected to take back: routing
# after the tree, extraction after global route, and the ECO's own reroute
set repair(cts_setup_margin) 20
set repair(route_setup_margin) 10
set repair(eco_setup_margin) 5

# global routing reserves no share of any layer. The detailed router closes the slice in
# seconds without one, while any reserve left single gcells at the banks' pin edges a
# track over, with free tracks in them.
set route(adjustment) 0.0
# Global and detailed routing share the route stage's session. The detailed router is
# timing-driven, and from a database written after global routing it routed the slice
# differently, with 33 cells fewer after the ECO.
set route(global_stage) 0

# fill after routing, taps stay, in each threshold flavour so that every gap finds its implant
set finish(fill_cells) {
  FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL
}

