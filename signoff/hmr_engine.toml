include = "signoff/hmr_engine.limits.toml"
design = "designs/hmr_engine.json"

[files]
synth = "build/hmr_engine/synth/hmr_engine.v"
def = "build/hmr_engine/pnr/final.def"
gds = "build/hmr_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hmr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmr_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# scan ports are static in the functional mode, where the tester does not drive them
[[timing.port]]
name = ["scan_in", "scan_out", "slice_scan_in", "slice_scan_out", "scan_ring_in", "scan_ring_out", "slice_scan_ring_in", "slice_scan_ring_out"]
modes = ["func"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]

# the hardened slice, from its own routed layout
[[macro]]
name = "hmr_slice"
lef = "build/hmr_slice/pnr/final/hmr_slice.lef"
gds = "build/hmr_slice/final.gds"
lib = { slow = "build/hmr_slice/pnr/final/hmr_slice_ss.lib", typical = "build/hmr_slice/pnr/final/hmr_slice_tt.lib", fast = "build/hmr_slice/pnr/final/hmr_slice_ff.lib" }

# scan flip-flops are swapped in and stitched in the layout, so the synthesised netlist has none
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "scan_ring_in", "scan_ring_out", "slice_scan_in", "slice_scan_out", "slice_scan_ring_in", "slice_scan_ring_out"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# the walk state is reset to idle and only ever set to its three named codes
[[coverage.exclude]]
module = "hmr_egress"
text = ["default: walk_state <= WALK_IDLE"]
reason = "no input leads to the unused fourth code of the walk state"
