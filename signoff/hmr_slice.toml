include = "signoff/hmr_slice.limits.toml"
design = "designs/hmr_slice.json"

[files]
synth = "build/hmr_slice/synth/hmr_slice.v"
def = "build/hmr_slice/pnr/final.def"
gds = "build/hmr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hmr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmr_slice_shift.sdc"]

# kit memories with the project's own simulation models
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

# the slice's own port budgets, shares of the engine's (specification, Port budgets)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["red_*", "blu_*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["egr_*", "time_now", "rst_n", "slice_id", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["ring_*", "scan_ring_in", "scan_ring_out"]
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# ring node crossings (specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_clear", "u_ring_node.core_clear_seen", "u_ring_node.ring_clear", "u_ring_node.ring_clear_seen"]
reason = "the request and acknowledge of the handshake and the reset clears each enter a two-flop synchronizer"

# the core side reads the held request only while the synchronized request is high, through
# the units' arbiters rather than an enable on the first register, which the structure check reads as flagged data
[[crossing]]
scheme = "other"
from = ["u_ring_node.held_write", "u_ring_node.held_address", "u_ring_node.held_data", "u_ring_node.write_staging"]
reason = "the held request stays still from before the request is raised until its acknowledge returns, as the assertion held_request_still of hmr_held_request_check shows over every bench run (own check held-request), and cfg_valid follows the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
to = ["u_ring_node.read_staging", "u_ring_node.response_data"]
reason = "the read data stays still from before the acknowledge is raised until the ring side has taken it"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top for each slice position"

# scan flip-flops are swapped in and stitched in the layout, so the synthesised netlist has none
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# the walk state is reset to idle and only ever set to its three named codes
[[coverage.exclude]]
module = "hmr_egress"
text = ["default: walk_state <= WALK_IDLE"]
reason = "no input leads to the unused fourth code of the walk state"
