# hmr_slice: one of the eight slices, hardened on its own
kind = "block"
kit = "asap7"

# planned 26,000 cells; the bar is twice that
cells = 52000

# 2.0 of the 3% per rail; the top takes 1.0
[limits]
ir_drop_pct = 2.0

# signals on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power estimates
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# core clock, 1.042 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.030]

# register ring, 250 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# one word stored and one sent per cycle, from the workload run
[[goal]]
figure = "bench_store_words_per_kcycle"
min = 950

[[goal]]
figure = "bench_send_words_per_kcycle"
min = 950
