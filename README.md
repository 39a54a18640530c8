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

*The closing engine, 1,275.0 um by 218.4 um, eight slices under the band and the north strip
(run record `runs/engine-signoff.rst`, section Closing layout).*

## Targets and results

Figures name the run that made them; the table of runs is `runs/runs.rst`. RTL is frozen at
commit 7ef80d9. The slice figures come from its whole sign-off run at commit 1069759
(SIGNOFF PASS), the engine's from `signoff run --only` at commit 1069759 on the closing
layout, which the make targets rebuild with the same figures from a clean build folder.
The design is **not signed off**: the slice is, the engine misses setup by 3.1 ps on one
endpoint and has not passed one whole run.

| target | specification | measured | run |
|---|---|---|---|
| slice setup at SS, 0.960 ns | slack >= 0 | +34.6 ps by sign-off (flow +29.4 ps) | slice whole run, 1069759 |
| slice hold at FF | slack >= 0 | +12.1 ps by sign-off | slice whole run, 1069759 |
| slice static IR drop | <= 1.5% | 0.72% VDD (5.05 mV), 0.61% VSS | slice whole run, 1069759 |
| slice power at the workload | | 81.47 mW, 65.16 mW of it in the memories' views | slice whole run, 1069759 |
| slice die | 22,050 to 22,500 um2 | 148.122 x 150.390 um, 22,276 um2, 53.04% finished | slice whole run, 1069759 |
| slice routing, DRC, LVS | clean | no overflow, 0 violations; DRC (48 of 240 windows) and LVS pass | slice whole run, 1069759 |
| engine setup at SS | slack >= 0 | **-3.1 ps**, red_tvalid[5] to u_slice5 (flow +2.5 ps) | engine `--only`, 1069759 |
| engine hold at FF | slack >= 0 | +11.9 ps by sign-off | engine `--only`, 1069759 |
| engine static IR drop | <= 1.5% | 1.094% VDD (7.66 mV), 1.147% VSS | engine `--only`, 1069759 |
| IR drop of both levels | <= 3% per rail | 1.815% VDD, 1.760% VSS | own check ir-sum on the two runs above |
| engine power at the workload, TT | | 678.6 mW | engine `--only`, 1069759 |
| engine die | <= 280,000 um2 | 1,274.994 x 218.430 um, 278,497 um2 (floorplan; sign-off goals not judged) | engine closing layout |
| engine constraint audit | passes | sdc, exceptions, clocks, constrained pass, both modes within 97 minutes | engine `--only`, 1069759 |
| band registers against the slices' registers | <= 25 ps | 17.2 ps | engine closing layout (flow) |
| engine cells | | 35,190 at synthesis, 90,132 after layout | engine closing layout |
| store and send, slice workload | >= 950 words per 1,000 cycles | 979 and 979 | slice whole run, 1069759 |
| egress per port, engine workload | >= 950 words per 1,000 cycles | 978 | engine bench (whole run of 50c0423, stopped) |
| mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 and 19 of 20; engine 27 of 30 and 19 of 20 | slice whole run, 1069759; engine `--only bench,coverage,mutants` on the bench of merge 34bad61 |
| header path | first copy in its wheel slot within 8 cycles | met without contention; 9 to 12 cycles under ring or scrub contention | own check header-path |

Figures resting on the fakeram memories' typical-only views are estimates.

## What is closed and what is open

Closed: the specification, interface and design review; the merge protocol model check
(`make model`); the full-size RTL of both levels, frozen; the benches, coverage and mutant
bars at both levels; synthesis of both levels and the slice's equivalence proof; both
levels from synthesis to GDS by make targets, routed with no overflow and no router
violation; the slice's hand-off views at SS, TT and FF, one corner a session; the slice's
whole sign-off run (SIGNOFF PASS at commit 1069759); at the engine, every sign-off check but
slack and goals has passed on the closing layout, by the stopped whole run of commit
50c0423 (console output only) or by the `--only` run of commit 1069759; the own checks
ir-sum, header-path and held-request.

Open, each with its figure in `signoff/pending` where the sign-off tool sees it:
- Engine setup: -3.1 ps on red_tvalid[5] into u_slice5. The input buffer and a hold
  buffer for the slice pins' 33 ps of hold uncertainty take 43.1 ps against the 40 ps that
  the slice's north input budget leaves the top (*runs/engine-signoff.rst*, The setup
  miss). The fix lies in that budget split and has not been run.
- Engine goals not judged on the closing layout, and the engine has not run whole on it:
  its whole run of commit 50c0423 was stopped by a machine shutdown. The engine's `levels`
  check has therefore not read the slice's PASS.
- Header path: under ring or scrub contention the first copy reaches its slot in 9 to 12
  cycles, over the 8 of the requirements (*HMR engine specification*, Header path).
- The RC table misses its 10% bound (mean absolute per-net delay error 18.6% at the slice,
  17.6% at the engine at global route; the slack bound is met), and the margin table fails
  (the stage margins are floors, not predictions): *Timing closure*, `runs/fifth-route-tables.rst`.
- The flow's drop analysis of the finished engine shows an unexplained drop at clock tap
  buffers under the channel mouths; sign-off's ir passes (`runs/engine-ir-grid.rst`).
- Hand-off views of the engine (`make handoff` builds the slice's only) and the integration
  notes are not written; release 1.0 is not made.
- The engine's audit patience of 3 stays until a whole run shows the audit inside the
  default time-out.
- Surviving mutants, each argued (not proved) to change no behaviour that the
  specification fixes. At the slice: the descriptor write turn, the merge sweep term of the
  ingress enable, and an inverted bit of the departure sweep's row. At the engine: a
  merge request compare whose result every use gates again, the reset value of the
  replication read register, and the pacer's ring wait.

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
| `make margin-table` | each layout stage's WNS and margin against the extracted WNS of both levels (*Timing closure*) |
| `make model` | the merge protocol model check, outside CI (about four minutes) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` whole and the own checks |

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
