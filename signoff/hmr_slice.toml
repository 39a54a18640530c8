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

# the slice's own port budgets, shares of the engine's (specification, Port budgets)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["red_*", "blu_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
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
