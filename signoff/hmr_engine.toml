include = "signoff/hmr_engine.limits.toml"
design = "designs/hmr_engine.json"
# The constraint audit times each of the engine's 4,453 ports alone, once before and once
# after the exceptions are applied. On the routed engine of 1435c10 the shift mode's audit
# wrote about 8,000 of those port searches in its first 52 minutes (about 0.4 s each on
# 91,856 cells), so each mode needs about an hour against the default time-out of 60
# minutes. The port count is the engine's interface (eight slices' streams), not a
# constraint that could match less, so the patience stays.
patience = 3

# the slice's views, routed for a whole run; CI's early run points this at the placed slice
[vars]
slice_views = "build/hmr_slice/pnr/final"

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

# the constraints hold data slew to 250 ps in both modes
[timing]
max_slew_ns = 0.25

# scan ports are static in the functional mode, where the tester does not drive them
[[timing.port]]
name = ["scan_in", "scan_out", "slice_scan_in", "slice_scan_out", "scan_ring_in", "scan_ring_out", "slice_scan_ring_in", "slice_scan_ring_out"]
modes = ["func"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]

# the hardened slice, from its own routed layout
[[macro]]
name = "hmr_slice"
lef = "$slice_views/hmr_slice.lef"
gds = "build/hmr_slice/final.gds"
lib = { slow = "$slice_views/hmr_slice_ss.lib", typical = "$slice_views/hmr_slice_tt.lib", fast = "$slice_views/hmr_slice_ff.lib" }

# asynchronous resets into their three-stage synchronizers (specification, Clocks and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.u_sync.stage"]
modes = ["func"]
reason = "the core reset pin is sampled by three plain flip-flops in clk, so the reset is asserted and released on clk edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.u_sync.stage"]
modes = ["func"]
reason = "the ring reset pin is sampled by three plain flip-flops in ring_clk, so the reset is asserted and released on ring_clk edges"

# ring root node crossings, the same node as in each slice
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_root.u_node.request", "u_ring_root.u_node.acknowledge", "u_ring_root.u_node.core_clear", "u_ring_root.u_node.core_clear_seen", "u_ring_root.u_node.ring_clear", "u_ring_root.u_node.ring_clear_seen"]
reason = "the request and acknowledge of the handshake and the reset clears each enter a two-flop synchronizer"

# the core side reads the held request only while the synchronized request is high, through
# the register decode rather than an enable on the first register, which the structure check reads as flagged data
[[crossing]]
scheme = "other"
from = ["u_ring_root.u_node.held_write", "u_ring_root.u_node.held_address", "u_ring_root.u_node.held_data"]
reason = "the held request stays still from before the request is raised until its acknowledge returns, as the assertion held_request_still of hmr_held_request_check shows over every bench run (own check held-request), and cfg_valid follows the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_root.u_node.read_hold"]
to = ["u_ring_root.u_node.read_staging", "u_ring_root.u_node.response_data"]
reason = "the read data stays still from before the acknowledge is raised until the ring side has taken it"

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
