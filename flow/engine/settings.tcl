# kit
set kit(platform) $::env(FLOW_HOME)/platforms/asap7
set kit(site) asap7sc7p5t
set kit(tap) TAPCELL_ASAP7_75t_R
set kit(macros) {hmr_slice}
# the slices' view at the session's corner, which is the slow one but for the hand-off views
set view_corner ss
if {[info exists ::env(FLOW_CORNER)]} {
  set view_corner $::env(FLOW_CORNER)
}
set kit(extra_libs) [list $::env(FLOW_SLICE_VIEWS)/hmr_slice_$view_corner.lib]
set kit(extra_lefs) [list $::env(FLOW_SLICE_VIEWS)/hmr_slice.lef]

# floorplan
# the strip follows from the slices and the band, and utilization only may not pass this
set floorplan(utilization) 0.60
set floorplan(growth) 1.15
set floorplan(sized_by_utilization) 0
# a whole number of rows and of M4 and M5 tracks
set floorplan(core_margin) 4.32
set floorplan(slice_gap) 12.0
set floorplan(band_height) 55.0
# rows over the slices for the north ports' buffers, clear of the slices' 2 um halo
set floorplan(north_strip) 4.32
set floorplan(port_buffer) BUFx4_ASAP7_75t_R
set floorplan(tap_distance) 25
# band cells by name, each pattern with the divisor that turns its number into a slice position;
# the port arbiters stay free, since each one compares words from heads up to two pitches away
set floorplan(band_members) {
  {^u_crossbar\.u_station(\d+)\.(u_source|u_port|reset_out_n|align|time_out|ring_reset_out_n)} 1
  {^u_crossbar\.g_bus\[\d+\]\.g_position\[(\d+)\]\.} 1
  {^u_crossbar\.busy_view\[(\d+)\]} 8
}
set floorplan(west_members) {u_time_base.* u_ring_root.* u_reset_sync_core.* u_reset_sync_ring.*}

# routing
set routing(signal) M2-M7
set routing(clock) M2-M7
set routing(clock_wire_layer) M5
set routing(pin_horizontal) M4
set routing(pin_vertical) M5
set routing(supply_pins) M9

# macros
set macros(halo) 2.0
set macros(slice_master) hmr_slice

# pins
# slice and port buses are cut per slice, with stretches as fractions of the slice above
# or the port below, west to east
set pins(slices_north) {
  {red_tdata red_tkeep red_tuser red_tlast red_tvalid red_tready} 0.02 0.46
  {blu_tdata blu_tkeep blu_tuser blu_tlast blu_tvalid blu_tready} 0.50 0.94
  {slice_scan_in slice_scan_ring_in} 0.95 0.99
}
set pins(slices_south) {
  {egr_tdata egr_tkeep egr_tuser egr_tlast egr_tvalid egr_tready} 0.02 0.90
  {slice_scan_out slice_scan_ring_out} 0.92 0.98
}
set pins(north) {}
set pins(south) {}
set pins(west) {
  {ring_clk ring_rst_n rst_n time_sync scan_en ring_in_data* ring_in_valid ring_in_first scan_ring_in scan_in*} 0.05 0.95
}
set pins(east) {
  {ring_out_data* ring_out_valid ring_out_first scan_ring_out scan_out*} 0.05 0.95
}
set pins(points) {
  clk north 0.50
}
set pins(scan_strips) {}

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
# Sign-off feeds each slice's current into the middle of its M6 supply pin stripes, one
# column a slice. M7 and M9 pairs stand over that column and M8 pairs along each pair of the
# slice's stripes, so the current climbs to M9 within a micron or two. The M7 and M9
# pitches divide the slices' pitch, and the M8 pitch is the stripes'.
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.128
set pdn(m7_per_slice) 16
# straps a micron wide or more need a micron between them on M8 and M9, and none may be
# wider than 2 um
set pdn(m8_width) 1.6
set pdn(m8_spacing) 1.0
set pdn(m9_width) 1.6
set pdn(m9_spacing) 1.0
set pdn(m9_per_slice) 4
# M7 edges stand on a 32 nm grid
set pdn(m7_grid) 0.032
# drop estimate at the TT supply, each slice at its power by its own sign-off
set pdn(voltage) 0.7
set pdn(slice_power) 0.08147
# vias between M6 and M7 and between M8 and M9 are spread to the deck's cut spacing
set pdn(m6_m7_cut_pitch) {0.34 0.08}
set pdn(m8_m9_cut_pitch) 0.114

# scan
set scan(enable) scan_en
set scan(max_length) 450
# the chains run west to east in rows, from their inputs on the west edge to their outputs on the east
set scan(strips) rows
set scan(chains) {
  clk      scan_in      scan_out
  ring_clk scan_ring_in scan_ring_out
}
set scan(async_inputs) {rst_n ring_rst_n}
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
# slice inputs whose band driver stands right under the pin
set place(pinned_drivers) {rst_n egr_tready}

# clock tree
# The trunk runs from the clk pin down the channel between the middle slices to the band and
# branches there as an H-tree to a tap under each slice's clock pin, with a buffer every step.
# Its SLVT buffers and double-width wires on M6 and M7 save about 120 ps over LVT on M5.
set cts(corners) {ss ff}
set cts(trunk_cell) BUFx12f_ASAP7_75t_SL
set cts(tap_cell) BUFx12f_ASAP7_75t_SL
set cts(trunk_step) 120
set cts(trunk_layers) M6-M7
set cts(trunk_width) {M6:M7 *2}
set cts(trunk_spacing) {M6:M7 *2}
set cts(tap_depth) 2.0
set cts(buffers) BUFx*
set cts(max_skew) 25
set cts(max_sink_slew) 60
# the band's own trees keep the rule off their nets, which would crowd the band
set cts(tree_ndr) root_only
# Each tap's tree is delayed one buffer at a time ahead of its tap buffer, about 21 ps
# each at SS, until its registers trail the slices' registers by less than 8 ps. The end
# taps come out of routing 12 to 15 ps earlier than the tree's estimate gives them.
set cts(band_delay_cell) BUFx2_ASAP7_75t_SL
set cts(band_delay_step) 8
set cts(band_delay_limit) 8
# one delay buffer ahead of a tap buffer, late at SS on the routed band
set cts(band_delay_ps) 21
# targets at this level, the trunk's 235 ps after the port's 25 ps, both with the 5% late
# derate, and the whole insertion to any register
set cts(trunk_arrival) 273
set cts(insertion) 595
set cts(slice_spread) 15
set cts(band_offset) 25
set cts(ring_insertion) 1000
set cts(ring_spread) 200

# repair
set repair(place_setup_margin) 0
set repair(cts_setup_margin) 20
set repair(route_setup_margin) 10
# Sign-off's extraction read a bus stage's clock gate enable 15 ps later than the flow's,
# and the finished layout's extraction read slice inputs behind hold buffers up to 11 ps
# later than the ECO's own, so the ECO aims 25 ps clear.
set repair(eco_setup_margin) 25
set repair(hold_margin) 10
# the SDC's 8 ps and the 25 ps by which the slice views read hold better than flat timing
set repair(slice_hold_uncertainty) 33
# No buffers against switching neighbours on the nets into and over the slices. Sign-off's
# timer has no crosstalk and holds slews to the Liberty limits, and at global route these
# buffers came to 21,000.
set repair(neighbour_cures) 0
# The port buffers keep their size through the ECO's hold repair, which once swapped an
# input buffer for a delay cell too weak for its wire to the slice pin.
set repair(eco_fixed_cells) {input* output*}

# global route
# no share of any layer is held back, since a 5% reserve left single gcell edges over
# capacity in the middle of the band and the detailed router needs none
set route(adjustment) 0.0
# Clock nets keep to M4 and above, as the tree was timed on M5. On M2 and M3 the band's
# registers spread from 42 to 88 ps at global route and repair added 35,000 hold buffers.
set route(clock_layers) M4-M7
# global routing is a stage of its own, so that detailed routing can start again from its
# database
set route(global_stage) 1

# fill after routing, taps stay, in each threshold flavour so that every gap finds its implant
set finish(fill_cells) {
  FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL
}
# a copy of the final SPEF for each corner, which all hold the same wires, since the kit
# has one set of extraction rules
set finish(spef_corners) {ss tt ff}

# setup margins
# before placement a fifth of the period is allowed, as in the slice, and placement
# keeps the slice's 48 ps because paths at the slices are timed by its placed view
set margin(floorplan) -200
set margin(pdn) -200
set margin(place) -48
# after the tree and at global route the wires are still estimated, as in the slice
set margin(cts) -25
set margin(global_route) -25
# the routed stages are extracted, and from the ECO on setup must meet
set margin(route) -25
set margin(eco) 0
set margin(final) 0
# every stage from the tree on repairs hold at FF, so hold must meet there
set margin(hold) 0

# Each stage's WNS plus its prediction is the extracted WNS that it foretells. Placement
# times ideal clocks, and the tree's skew and insertion at the band take 28 to 63 ps off
# it, while the later repair gives back a part. Each value is the mean offset of the fifth
# route (7ef80d9) and the route of dfcceb2.
set prediction(place) -45
set prediction(cts) 13
set prediction(global_route) 4
set prediction(route) 0
