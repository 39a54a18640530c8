# HMR engine

The HMR engine of a broadcast media switch merges the red and blue copies of SMPTE ST 2022-7
protected media flows, keeps the first good copy of each packet, replicates it to up to three
output flows and paces each output flow as an ST 2110-21 narrow sender. It is one slice
(`hmr_slice`), hardened once and placed eight times in a row, under a top (`hmr_engine`) that
holds the 8x8 egress crossbar, the pacing time base and the root of the register ring. The kit
is ASAP7 with the fakeram memories of its ORFS platform, and the core clock is 1.042 GHz
(0.960 ns) at SS, 0.63 V, 100 C. The block is specified in *HMR engine specification*, and its ports,
ring protocol and registers in *HMR engine interface*, both under `doc/`.

<img src="runs/engine-closing.png" width="640" alt="routed engine">

*The engine built at commit dfcceb2 (rebuilt the same at ae3bce6), 1,275.0 um by 218.4 um,
eight slices under the band and the north strip (run record `runs/engine-signoff.rst`,
section Whole run at 673e890).*

## Targets and results

Figures name the run that made them; the table of runs is `runs/runs.rst`. RTL is frozen at
commit 7ef80d9. Both levels were laid out at commit dfcceb2, whose slice takes its north
inputs at 485 ps, and rebuilt from a clean stage record at ae3bce6 with the same DEFs; since
117b9b0 the GDS carries no dates. Both levels are **signed off**: the slice's whole run at
commit 117b9b0 and the engine's whole run at commit 673e890, on that slice's GDS, each end
in SIGNOFF PASS, and the engine's `levels` check reads the slice's PASS. **Version 1.0** is
commit 0f49fc4: from a clean checkout with an empty build folder, `make signoff` rebuilt
both levels byte for byte, and `signoff run --release` ended in SIGNOFF PASS at both levels
with every figure equal to those of the whole runs above but the simulation time
(`runs/release-1.0.rst`); the own checks passed there too. Later commits add the
`rc-geometry` report and change documents and records; none touches RTL, constraints,
flow settings or sign-off configuration.

| target | specification | measured | run |
|---|---|---|---|
| slice setup at SS, 0.960 ns | slack >= 0 | +26.6 ps by sign-off (flow +25.7 ps) | slice whole run, 117b9b0 |
| slice hold at FF | slack >= 0 | +12.2 ps by sign-off | slice whole run, 117b9b0 |
| slice static IR drop | <= 1.5% | 0.62% VDD, 0.68% VSS (4.74 mV) | slice whole run, 117b9b0 |
| slice power at the workload | | 81.92 mW, 65.17 mW of it in the memories' views | slice whole run, 117b9b0 |
| slice die | 22,050 to 22,500 um2 | 148.122 x 150.390 um, 22,276 um2, 53.27% finished | slice whole run, 117b9b0 |
| slice routing, DRC, LVS | clean | no overflow, 0 violations; DRC and LVS pass | slice whole run, 117b9b0 |
| engine setup at SS | slack >= 0 | +25.3 ps by sign-off, `red_tvalid[3]` into `u_slice3` (flow +28.3 ps) | engine whole run, 673e890 |
| engine hold at FF | slack >= 0 | +15.3 ps by sign-off (flow +15.1 ps) | engine whole run, 673e890 |
| engine static IR drop | <= 1.5% | 1.10% VDD (7.70 mV), 1.15% VSS (8.07 mV) | engine whole run, 673e890 |
| IR drop of both levels | <= 3% per rail | 1.72% VDD, 1.83% VSS | own check ir-sum on the two whole runs |
| engine power at the workload, TT | | 681.85 mW, each slice at its own run's 81.92 mW | engine whole run, 673e890 |
| engine die | <= 280,000 um2 | 1,274.994 x 218.430 um, 278,497 um2 | engine whole run, 673e890 (goals pass) |
| engine constraint audit | passes | passes; functional mode 76 minutes, shift mode about 68, at patience 3 | engine whole run, 673e890 |
| engine routing, DRC, LVS | clean | routing, DRC and LVS pass | engine whole run, 673e890 |
| flat timing of both levels | slack >= 0 | setup +28.3 ps at SS, hold +8.8 ps at FF (+32.0 ps at slice pins) | own check flat-timing, dfcceb2 |
| clk insertion and skew, flat | <= 595 ps, <= 100 ps | 549.0 ps, 49.4 ps | own check flat-timing, dfcceb2 |
| band registers against the slices' registers | <= 25 ps | 21.4 ps | engine flow, dfcceb2 |
| slice clock pins, spread | <= 15 ps | **21.3 ps** | engine flow, dfcceb2 |
| engine cells | | 35,182 at synthesis, 91,856 after layout; 345,997 in all levels | engine flow, dfcceb2; engine whole run, 673e890 |
| store and send, slice workload | >= 950 words per 1,000 cycles | 979 and 979 | slice whole run, dfcceb2 |
| egress per port, engine workload | >= 950 words per 1,000 cycles | 980 | engine whole run, 673e890 |
| mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 and 19 of 20; engine 27 of 30 and 20 of 20 | whole runs, 117b9b0 and 673e890 |
| stage margins predict the extracted WNS | within 25 ps | largest miss 17.5 ps (engine placement) | margin-table, dfcceb2 |
| estimate against extraction, 1,000 worst nets | within 10%, worst path within 30 ps | **18.8% slice, 17.5% engine** (mean absolute wire delay at global route); worst path 1.5 ps slice, **195.4 ps engine** | rc-table, dfcceb2 |
| header path | first copy in its wheel slot within 8 cycles | met without contention; **9 to 12 cycles** under ring or scrub contention | own check header-path |

Figures resting on the fakeram memories' typical-only views are estimates.

## What is closed and what is open

Version 1.0 (commit 0f49fc4) holds the frozen RTL, the flow and settings of the layouts of
dfcceb2, both levels signed off under the release bars, the hand-off views built by
`make handoff`, and the documents; what it leaves open is listed below.

Closed: the specification, interface, design review and integration notes; the merge
protocol model check (`make model`); the full-size RTL of both levels, frozen; the benches,
coverage and mutant bars at both levels; synthesis of both levels and the slice's
equivalence proof; both levels from synthesis to GDS and hand-off views (GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF) by `make handoff`; the whole sign-off of both levels
(SIGNOFF PASS: slice at 117b9b0, engine at 673e890, its `levels` reading the slice's
PASS); the own checks layout, scan flush of every chain, four-state reset, flat timing,
clock report, SLVT share, header-path (without contention), held-request, ir-sum and
margin-table on those layouts.

Open:
- The RC table misses its 10% bound on both levels, and the engine's worst path reads 195 ps
  optimistic with the fitted values. The band nets of over 60 um are routed with 2.25 times
  the vias of their global routes, and the spread of every estimate comes from the global
  routes' geometry, while extraction follows the routed geometry at the kit's values
  within a 5.6% spread (`runs/closing-tables.rst`, Route geometry). The layout stages read
  the values fitted on the slice's third route, not a fit of the closing layouts, and M7
  keeps the kit's value.
- The margin table passes, but its predictions were set from two routes that include the
  one it judges; the next route is its first independent test.
- Header path: under ring or scrub contention the first copy reaches its slot in 9 to 12
  cycles, over the 8 of the requirements (*HMR engine specification*, Header path).
- The slice clock pins spread over 21.3 ps against the clock plan's 15 ps, and arrive at up
  to 301.3 ps against its 273 ps; the flat skew, 49.4 ps, is within its 100 ps.
- Sign-off feeds each of the engine's M9 pins along its whole length. The drop between the
  chip's bumps (planned one every 50 um along each strap) is not measured.
- The flow's drop analysis of the finished engine shows an unexplained drop at clock tap
  buffers under the channel mouths; sign-off's ir passes (`runs/engine-ir-grid.rst`).
- Hold buffers are 21,897 of the engine's 91,856 cells, 40% of them on scan shift paths
  (`make hold-buffers`).
- The engine's audit patience of 3 stays: the audit searches each of its 4,453 ports
  alone, about an hour or more a mode (`signoff/hmr_engine.toml`).
- Surviving mutants, each argued (not proved) to change no behaviour that the
  specification fixes. At the slice: the descriptor write turn, the merge sweep term of the
  ingress enable, and an inverted bit of the departure sweep's row. At the engine: a
  merge request compare whose result every use gates again, the reset value of the
  replication read register and the pacer's ring wait. The draw's control survivor of
  1435c10, the start match of the egress descriptor wait, is caught since b4c0933 by the
  engine bench's run `latency` (`runs/engine-signoff.rst`, Idle-start latency).

## Building and testing

The test command, which CI runs on every landing, is

    make -j3 --output-sync=target test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks at both levels,
synthesizes both levels, takes the slice through global placement with its floorplan and
scan check and writes its placed views, proves the slice netlist equal to its RTL, and runs
the early sign-off on the placed slice and on the engine's netlist. The two levels' function
checks run beside each other on 6 and 4 cores (`FUNCTION_JOBS_ENGINE`,
`FUNCTION_JOBS_SLICE`), and the other steps run beside them at `THREADS` (4), so no more
than 14 cores are busy. Each step's output is printed whole when the step ends, and plain
`make test` runs the same steps one after another. On a clean clone with an empty HOME it
took 17 minutes at commit b0e89ab, with other jobs loading the machine, against 32 minutes
one step at a time at commit 776a5a2. The engine's function checks set that time, 1,008 s
of it in the mutant check. Other targets:

| target | what it does |
|---|---|
| `make synth-slice synth-engine` | synthesis of each level |
| `make place-slice place-engine` | floorplan, grid, placement and scan stitching |
| `make final-slice` | the slice's clock tree, routing, ECO and finish stages |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF at each corner, and SDC |
| `make gds-engine` | the engine's tree, routing, ECO, finish and GDS on the slice's hand-off, which it builds first if it is missing or stale |
| `make checks` | the own checks on the placed layouts (`doc/checks.rst`) |
| `make checks-routed` | the own checks on the finished layouts of both levels |
| `make hold-buffers` | the routed engine's hold buffers counted by the pins that they serve (*Own checks*) |
| `make rc-table` | the estimate's values fitted to the routed slice and M7 to the routed engine, and both estimates against extraction on each level's critical nets (*Timing closure*) |
| `make rc-geometry` | routed against global-route lengths, M2 share and vias of each level's critical nets, from the reports of `make rc-table`, which runs it |
| `make margin-table` | each layout stage's WNS and margin against the extracted WNS of both levels (*Timing closure*) |
| `make model` | the merge protocol model check, outside CI (about four minutes) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run --release` whole at each level in turn (14 cores) and the own checks |

The project needs the sign-off command `signoff`, the ASAP7 kit and its ORFS platform under
`$FLOW_HOME`, OpenROAD (pictures), KLayout (GDS), Verilator, rumur (model check), Python 3, and
the team's synthesis, layout, simulation and equivalence tools. `tools/README.rst` names those
four, their versions and the step that each one runs.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the kit memories and the clock-gate cell |
| `tb/` | reference model and self-checking benches of both levels |
| `formal/` | Murphi models of the merge protocol |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `setup/` | generator of the technology set-up from the installed kit |
| `flow/` | floorplan, grid, placement, clock tree, routing, ECO and finishing stages |
| `scripts/` | floorplan and scan check, own checks, pictures |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design descriptions |
| `doc/` | specification, interface, design review, merge model check, own checks, timing closure |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | all that names the team's tools |
| `tests/cases/` | inputs on which the project's own checks fail |

Figures in this file come from the runs named in the table, at the commits given there.
