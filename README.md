# HMR engine

The HMR engine of a broadcast media switch merges the red and blue copies of SMPTE ST 2022-7
protected media flows, keeps the first good copy of each packet, replicates it to up to three
output flows and paces each output flow as an ST 2110-21 narrow sender. It is one slice
(`hmr_slice`), hardened once and placed eight times in a row, under a top (`hmr_engine`) that
holds the 8x8 egress crossbar, the pacing time base and the root of the register ring. The kit
is ASAP7 with the fakeram memories of its ORFS platform, and the core clock is 1.042 GHz
(0.960 ns) at SS, 0.63 V, 100 C. The block is specified in *HMR engine specification*, and its ports,
ring protocol and registers in *HMR engine interface*, both under `doc/`.

<img src="runs/slice-second-route.png" width="320" alt="routed slice">

*The routed slice, 148 um by 146 um, with its eleven memories (run record
`runs/slice-second-route.rst`).*

## Targets and results

Figures name the run that made them; the table of runs is `runs/runs.rst`. The design is
**not signed off**: no whole `signoff` run has been made at either level.

| target | specification | measured | run, RTL commit |
|---|---|---|---|
| core clock, slice setup at SS | 0.960 ns, slack >= 0 | +31.9 ps (flow, extracted); +24.3 ps by sign-off on the first route | slice second route, 63dd73e; first route, f250cfe+ |
| slice hold at FF | slack >= 0 | +12.0 ps (flow, extracted); +9.5 ps by sign-off on the first route | as above |
| slice clock tree | insertion <= 260 ps, skew <= 50 ps | 219 to 243 ps, 23.6 ps spread at SS | slice first route, f250cfe+ |
| clock pin slew at TT | <= 60 ps | 56.2 ps | slice second route, 63dd73e |
| slice routing and LVS | no overflow, no violation | no overflow, 0 router violations; LVS passes | slice second route, 63dd73e |
| slice utilization | 53% | 51.7% placed, 54.7% after the ECO | slice second route, 63dd73e |
| slice cells (planned 26,000, bar 52,000) | nearest 26,000 | 37,569 at synthesis, skid depth 4 | first synthesis, d2b0538 |
| engine's own cells (planned 18,000, bar 36,000) | | 34,572 at synthesis | first synthesis, 674695b |
| engine setup at placement | within 48 ps of met | -54.1 ps | engine first placement, a473f51+ |
| engine clock insertion | <= 595 ps | not met: trunk about 400 ps against 235 | engine first placement |
| SLVT share | <= 25% | 8.5% slice, 6.8% engine (placed) | own check slvt-count |
| scan chains | <= 500 flops | slice 20 chains of at most 413 (floorplan check) | CI placement, 6e47ddc |
| store and send, slice workload | >= 950 words per 1,000 cycles | 972 and 959 | slice bench, 0903fdd |
| egress per port, engine workload | >= 950 words per 1,000 cycles | 948 | engine bench, 63dd73e |
| header path | first copy in its wheel slot within 8 cycles | not checked by a committed test; a scratch simulation showed 7 | d2b0538 |
| static IR drop | 2.0% slice, 1.0% top | not run | |
| DRC of the slice's GDS | no marker beyond a stock block's | passes (45 of 225 windows, as the tool samples them) | slice second route, 63dd73e |

Figures resting on the fakeram memories' typical-only views are estimates.

## What is closed and what is open

Closed: the specification, interface and design review; the merge protocol model check
(`make model`, 12.6 million states, no error); the full-size RTL of both levels; the benches
and reference model; synthesis of both levels and the slice's equivalence proof; the slice
through placement in CI with its floorplan and scan check; the early sign-off of both levels;
the slice from synthesis to GDS and its views at three corners in one make call, routed with
no overflow and no rule violation, meeting setup and hold in the flow and, on its first route,
under the sign-off tool's slack, electrical, clocks, placement and routing checks; on its second
route the size, structure, macros, grid, crossings, DRC and LVS checks pass.

Open, each with its figure in `signoff/pending` where the sign-off tool sees it:
- Slice bench runs that still fail on design faults: buffer at line rate with 80-byte packets
  (714 of 750 words per 1,000 cycles) and pacing with a full wheel; see `signoff/pending`.
- The routed slice of the second route was built at skid depth 2 (commit 63dd73e); the depth is
  now 4, and that layout has not been rebuilt.
- The engine's placement misses its floor by 6 ps, and its clock tree and routing wait for the
  routed slice's views; the trunk is over its 235 ps budget.
- The engine's bench catches 13 of 30 mutants, against 85% needed; mutants and coverage of
  the slice wait for its bench to pass.
- No whole sign-off run, no power or IR-drop run, no coverage or mutant run at
  either level, and no layout of the engine past placement.
- The slice's utilization after the ECO is 54.7%, over the planned 53%, because hold repair
  adds about 3,200 buffers.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the sign-off tool's lock, design and bench checks at both levels and the mutants of the
engine, whose bench passes, synthesizes the slice
and takes it through global placement with its floorplan and scan check, proves the slice
netlist equal to its RTL, and runs the early sign-off on the placed slice and on the engine's
netlist. Other targets:

| target | what it does |
|---|---|
| `make synth-slice synth-engine` | synthesis of each level |
| `make place-slice place-engine` | floorplan, grid, placement and scan stitching |
| `make final-slice` | the slice's clock tree, routing, ECO and finish stages |
| `make handoff` | the slice's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make checks` | the own checks: scan flush, four-state reset, flat timing, SLVT share, clock report (`doc/checks.rst`) |
| `make model` | the merge protocol model check, outside CI (about four minutes) |
| `make signoff` | both levels from a clean checkout, then `signoff` whole and the own checks |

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
| `doc/` | specification, interface, design review, merge model check, own checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | all that names the team's tools |
| `tests/cases/` | inputs on which the project's own checks fail |

Figures in this file come from the runs named in the table, at the commits given there.
