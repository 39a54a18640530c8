# HMR engine

The HMR engine of a broadcast media switch merges the red and blue copies of SMPTE ST 2022-7
protected media flows, keeps the first good copy of each packet, replicates it to up to three
output flows and paces each output flow as an ST 2110-21 narrow sender. It is one slice
(`hmr_slice`), hardened once and placed eight times in a row, under a top (`hmr_engine`) that
holds the 8x8 egress crossbar, the pacing time base and the root of the register ring. The kit
is ASAP7 with the fakeram memories of its ORFS platform, and the core clock is 1.042 GHz
(0.960 ns) at SS, 0.63 V, 100 C. The block is specified in *HMR engine specification*, and its ports,
ring protocol and registers in *HMR engine interface*, both under `doc/`.

<img src="runs/slice-signoff.png" width="320" alt="routed slice">

*The routed slice of the first full pass, 148.1 um by 148.8 um, with its eleven memories
(run record `runs/slice-signoff.rst`).*

## Targets and results

Figures name the run that made them; the table of runs is `runs/runs.rst`. RTL is frozen at
commit 7ef80d9, and the figures below come from that RTL and the layouts built from it, with
the configuration of commit 940b39c or later. The design is **not signed off**: both levels
have run whole through `signoff`, and the misses are listed below and in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| slice setup at SS, 0.960 ns | slack >= 0 | +42.5 ps by sign-off (flow +35.0 ps) | slice sign-off |
| slice hold at FF | slack >= 0 | +12.3 ps by sign-off | slice sign-off |
| slice clock tree | insertion <= 260 ps, skew <= 50 ps | 234 ps latest, 20.4 ps skew at SS (sign-off) | slice sign-off |
| clock pin slew at TT | <= 60 ps | 34.9 ps (flow) | slice routed at 7ef80d9 |
| slice IR drop, static | <= 2.0% | 0.66% (4.6 mV) | slice sign-off |
| slice power at the workload | | 81.6 mW, 65.2 mW of it in the memories' views | slice sign-off |
| slice routing, DRC, LVS | clean | no overflow, 0 violations; DRC (45 of 225 windows) and LVS pass | slice sign-off |
| slice utilization (cells with taps over core less macros) | 53% | 51.2% placed, 54.5% finished | slice routed at 7ef80d9 |
| slice cells (planned 37,600 at skid depth 4, bar 52,000) | | 39,000 at synthesis | synthesis at 7ef80d9 |
| engine setup at SS | slack >= 0 | +43.4 ps by sign-off (flow +28.3 ps) | engine sign-off |
| engine hold at FF | slack >= 0 | +12.2 ps by sign-off | engine sign-off |
| flat timing of both levels | setup and hold >= 0 | +21.9 ps setup at SS, +12.2 ps hold at FF | own check flat-timing, engine routed at 7ef80d9 |
| clock insertion, flat (R9) | <= 595 ps, skew <= 100 ps | 553.1 ps, 97.5 ps | as above |
| band registers against the slices' registers | <= 25 ps | 67.1 ps (not met) | engine routed at 7ef80d9 |
| ring_clk insertion | <= 1.0 ns, skew <= 200 ps | 866.7 ps, 29.8 ps | own check flat-timing |
| engine IR drop, static | <= 1.0% | not finished when this was written | engine sign-off |
| engine's own cells (planned 18,000, bar 36,000) | | 35,190 at synthesis, 91,230 after layout | synthesis and layout at 7ef80d9 |
| SLVT share | <= 25% | 7.1% slice, 4.8% engine (final layouts) | own check slvt-count |
| scan chains | <= 500 flops | slice 20 of at most 445, top 31 of at most 393, all flushed | own checks scan-slice, scan-engine |
| store and send, slice workload | >= 950 words per 1,000 cycles | 979 and 979 | slice bench |
| egress per port, engine workload | >= 950 words per 1,000 cycles | 978 | engine bench |
| coverage | 90% of lines and branches | passes at both levels | slice and engine sign-off |
| mutants | 26 of 30, 14 of 20 in control | slice 25 of 30, engine 24 of 30; control met at both | sign-off mutants |
| header path | first copy in its wheel slot within 8 cycles | not checked by a committed test | |

Figures resting on the fakeram memories' typical-only views are estimates. The slice's die
at 53% utilization by the plan's definition would be 148.9 um by 149.6 um (core 146.7 um by
147.4 um), from the cell area of the routed slice (7,005 um2 with taps) and its 8,411 um2 of
memories. The engine's strip is 1,277.4 um by 216.8 um.

## What is closed and what is open

Closed: the specification, interface and design review; the merge protocol model check
(`make model`, 12.6 million states, no error); the full-size RTL of both levels, frozen; the
benches and reference model, every run passing at both levels with coverage met; synthesis of
both levels and the slice's equivalence proof; both levels from synthesis to GDS by make
targets, routed with no overflow and no router violation and meeting setup and hold in the
flow; the slice's hand-off views at SS, TT and FF, one corner a session; the own checks on the
routed layouts (scan flush of every chain at both levels, four-state reset, flat timing, SLVT
share, clock report); the slice's sign-off checks of size, structure, crossings, placement,
macros, grid, routing, equivalence, RTL match, LVS, DRC, slack, clocks, electrical, power, IR
drop, coverage and the bench, and the engine's sign-off checks listed under the open items.

Open, each with its figure in `signoff/pending` where the sign-off tool sees it:
- Mutants: the slice's benches catch 25 of 30 and the engine's 24 of 30, against 26 needed;
  both meet the control-logic bar. The survivors are listed in `signoff/pending`.
- The slice's gate-level pacing run fails from one start of four on a bench fault: the
  reference model expects copies sent that the pacer drops and counts once its release
  falls 255 slots behind. A probe of the errors run at seed 10 also sends two copies of one
  output flow out of order; its cause is not settled. Neither seed is among the committed
  runs.
- The engine's whole sign-off run had passed lock, size, design, structure, equivalence, RTL
  match, bench, coverage, gate-level simulation, crossings, placement, grid, power, LVS,
  macros, parasitics, electrical, slack and corners, with mutants open, when this file was
  written; its IR-drop, DRC, clocks, routing, SDC, constrained, exceptions and level checks
  had not finished (*runs/engine-signoff.rst*).
- The band's registers are clocked 67 ps from the slices' registers against 25 ps, and the
  flat clock skew of 97.5 ps leaves 2.5 ps of its 100 ps limit.
- The engine holds 91,230 cells after layout, 16,500 of them hold buffers, against 35,190
  at synthesis; the slice finishes at 54.5% utilization against the planned 53%.
- The estimate values fitted to the routed slice (*Timing closure*) are not yet read by the
  flow, and M7 is not fitted.
- The engine bench's runs take 41 to 43 s together, over the 40 s that keeps gate-level and
  mutant runs short.
- The ring node's held request is listed as crossing scheme "other", on its reason alone.
- Route, ECO, finish and GDS steps are written twice, once for the slice in `flow/slice/`
  and once in `flow/common/` for the engine.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks at both levels,
synthesizes the slice and takes it through global placement with its floorplan and scan
check, proves the slice netlist equal to its RTL, and runs the early sign-off on the placed
slice and on the engine's netlist. On a clean clone with an empty HOME it took 33 minutes at
commit 77d4446, 27 of them the mutants of both levels. Other targets:

| target | what it does |
|---|---|
| `make synth-slice synth-engine` | synthesis of each level |
| `make place-slice place-engine` | floorplan, grid, placement and scan stitching |
| `make final-slice` | the slice's clock tree, routing, ECO and finish stages |
| `make handoff` | the slice's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make gds-engine` | the engine's tree, routing, ECO, finish and GDS on the slice's hand-off (pass make `-o` for each hand-off file) |
| `make checks` | the own checks on the placed layouts (`doc/checks.rst`) |
| `make checks-routed` | the own checks on the finished layouts of both levels |
| `make rc-table` | the estimate's layer values fitted to the routed slice (*Timing closure*) |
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
