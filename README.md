# HMR engine

The HMR engine of a broadcast media switch merges the red and blue copies of SMPTE ST 2022-7
protected media flows, keeps the first good copy of each packet, replicates it to up to three
output flows and paces each output flow as an ST 2110-21 narrow sender. It is one slice
(`hmr_slice`), hardened once and placed eight times in a row, under a top (`hmr_engine`) that
holds the 8x8 egress crossbar, the pacing time base and the root of the register ring. The kit
is ASAP7 with the fakeram memories of its ORFS platform, and the core clock is 1.042 GHz
(0.960 ns) at SS, 0.63 V, 100 C. The block is specified in *HMR engine specification*, and its ports,
ring protocol and registers in *HMR engine interface*, both under `doc/`.

<img src="runs/engine-repairs-third.png" width="640" alt="routed engine">

*The engine built at commit 105c097, 1,275.0 um by 218.7 um, eight slices under the band
and the north strip (run record `runs/repairs-third.rst`).*

## Targets and results

Figures name the run that made them; the table of runs is `runs/runs.rst`. The RTL is that
of commit 4269e5a: the RTL of release 1.0 (frozen at 7ef80d9) with the repairs of
`runs/repairs.rst`, `runs/repairs-second.rst` and `runs/repairs-third.rst`, each of whose
commits cites the bench run that failed before it. Both levels were laid out again at commit
105c097 by `make handoff` (`THREADS=4`). **Both levels are signed off on that layout.** The
slice's whole run at commit 9669713 (that layout with the bench runs for three mutant
survivors) and then the engine's at commit a326d04, whose inputs differ only in the engine's
bench, each ended in SIGNOFF PASS with `--record`. **Version 1.0** (commit 0f49fc4, `runs/release-1.0.rst`) and
the second round of repairs (commit 840f72e, `runs/repairs-second.rst`) signed off both
levels on earlier layouts, and their figures stand in those records.

| target | specification | measured | run |
|---|---|---|---|
| slice setup at SS, 0.960 ns | slack >= 0 | +41.1 ps by sign-off (flow +34.8 ps) | slice whole run, 9669713 |
| slice hold at FF | slack >= 0 | +11.9 ps by sign-off (flow +12.0 ps) | slice whole run, 9669713 |
| slice static IR drop | <= 1.5% | 0.93% VDD, 1.17% VSS | slice whole run, 9669713 |
| slice power at the workload |  | 82.47 mW | slice whole run, 9669713 |
| slice die | 22,050 to 22,500 um2 | 148.122 x 150.660 um, 22,316 um2, 55.92% finished | slice whole run, 9669713 |
| slice routing, DRC, LVS | clean | no overflow, 0 violations; DRC and LVS pass | slice whole run, 9669713 |
| data slew, both levels | <= 250 ps (constraints) | electrical passes at `max_slew_ns = 0.25` | slice whole run, 9669713, engine whole run, a326d04 |
| engine setup at SS | slack >= 0 | +24.5 ps by sign-off (flow +27.8 ps) | engine whole run, a326d04 |
| engine hold at FF | slack >= 0 | +13.1 ps by sign-off (flow +15.0 ps) | engine whole run, a326d04 |
| engine static IR drop | <= 1.5% | 1.11% VDD, 1.16% VSS, fed over the whole M9 straps | engine whole run, a326d04 |
| IR drop of both levels | <= 3% per rail | 2.04% VDD, 2.33% VSS | own check ir-sum on the whole runs, 9669713 and a326d04 |
| engine power at the workload, TT |  | 686.36 mW, each slice at its own run's 82.47 mW | engine whole run, a326d04 |
| engine constraint audit, DRC, LVS | clean | sdc, exceptions, clocks and constrained pass; DRC and LVS pass | engine whole run, a326d04 |
| engine die | <= 280,000 um2 | 1,274.994 x 218.700 um, 278,839 um2 | engine flow, 105c097 |
| engine routing | clean | no overflow, 0 violations, 0 opens and 0 shorts | engine whole run, a326d04 |
| flat timing of both levels | slack >= 0 | setup +20.1 ps at SS, hold +12.0 ps at FF (+20.1 and +32.7 ps at slice pins) | own check flat-timing, 105c097 |
| clk insertion and skew, flat | <= 595 ps, <= 100 ps | 523.0 ps, 39.3 ps | own check flat-timing, 105c097 |
| band registers against the slices' registers | <= 25 ps | 16.1 ps | engine flow, 105c097 |
| slice clock pins, spread | <= 15 ps | 11.1 ps | engine flow, 105c097 |
| engine cells |  | 96,499 after layout | engine flow, 105c097 |
| store and send, slice workload | >= 950 words per 1,000 cycles | 993 and 975 | slice whole run, 9669713 |
| line rate per path, skid depths 2 to 8 | 750 words per 1,000 cycles | 749 to 750 of four-word packets at a MAC's fixed gaps, blue 0 to 7 cycles behind red, with `tready` never low on an offered word; 919 to 934 of 80-byte packets offered in every cycle; at depths 2, 3, 4 and 8 | slice bench `line_rate` and `line_rate_gaps`, the design's list and `make bench-depths`, 9669713 |
| egress per port, engine workload | >= 950 words per 1,000 cycles | 971 | engine whole run, a326d04 |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20; engine 27 of 30 and 20 of 20 | slice whole run, 9669713, engine whole run, a326d04, and the function checks at 658530e |
| stage margins | within 25 ps | engine within; slice placement **34.1 ps** off | own check margin-table, 105c097 |
| RC table, global route | within 10% | **18.4%** slice, **20.2%** engine | own check rc-table, 105c097 |
| header path | first copy in its wheel slot within 8 cycles | met without contention (1,150 first copies, longest 7 cycles); **9 to 11 cycles** behind ring or scrub work on the departure row (the specification's 9 to 12), **14** where the copy also waited behind a copy near the horizon, up to 33 behind a standby of its own path | own check header-path, 4269e5a |

Figures resting on the fakeram memories' typical-only views are estimates.

## What is closed and what is open

Version 1.0 (commit 0f49fc4) signed off both levels on the layouts of dfcceb2. Since then
three rounds of repairs (`runs/repairs.rst`, `runs/repairs-second.rst`,
`runs/repairs-third.rst`) changed the RTL, the constraints and the checks, and both levels
were laid out again at 105c097.

Closed: the specification, interface, design review and integration notes; the merge
protocol model check (`make model`); the RTL of both levels with the three rounds of
repairs, each with a bench run that fails on the RTL before it: copies for a busy port wait
in queues of records in buffer cells and never stop the release for the other ports
(`busy_free_ports` at both levels), each path keeps line rate at every skew from 0 to 7
cycles at skid depths 2 to 8 (`line_rate_gaps`), and no copy is passed over by the release
after a full list or with a lead under one slot (`late_copy`, `late_copy_full_list`,
`lead_under_slot`); the engine's port latency, which the bench's `latency` run holds to the
cycle for lone copies from every slice to every port, bus registers and grants resting on
another slice included (*HMR engine specification*, Egress and header rewrite); the benches,
coverage and mutant bars at both levels; synthesis of both
levels and the placed slice's equivalence proof; both levels from synthesis to GDS and
hand-off views by `make handoff`; the whole sign-off of both levels on that layout (SIGNOFF
PASS, figures recorded, the slice's run first); the own checks layout (slice), scan flush of every chain at both
levels (20 slice chains, longest 444; 31 engine chains, longest 393), four-state reset,
flat timing, clock report (slice insertion 249.5 ps, skew 26.4 ps), SLVT share (8.7% and
5.3%), header-path (without contention) and held-request on the new layouts.

Open:
- `handover_order` (`make bench-misses`) asks for P, Q and R of a standby handover in
  sequence order in every round and fails in the 52 of 400 rounds in which blue's good P
  reaches the port after red's Q; those rounds follow the specification, which judges a
  flow's headers in the order of arrival (*HMR engine specification*, Merge), so the run
  marks no fault of the RTL.
- `standby_newer` (`make bench-misses`) fails in 18 of its 96 rounds. A path retires its
  packets in order, so while it holds an ended standby that is not yet resolved, its ended
  packets of other flows stay in the loop behind it. With the standby and three of them held,
  the path's next header waits at the limit of four, and a provisional keep's commit waits
  too, until the other path's kept copy ends. The specification lets those headers go on (*HMR engine specification*, Merge).
  A blue copy of the standby's next packet held so is judged after red's, which arrived
  later; the copies are the same and the counts agree. Whether the wait closes the path's
  `tready` at line rate was not measured. The RTL was not changed.
- The slice's skid depth is 3, one under the planned 4, so that the slice keeps its die
  within 22,500 um2 and the engine within 280,000 um2 (*HMR engine specification*, Skid
  depth). The slice is now packed to 56% for the same reason (*HMR engine specification*, Utilization).
- The RC table misses its 10% bound on both levels (18.4% and 20.2% at global route on the
  layouts of 105c097); the cause read at dfcceb2, the global routes' geometry, stands
  (`runs/closing-tables.rst`, Route geometry).
- The margin table misses at the slice's placement: its prediction of +0.7 ps is 34.1 ps
  off the extracted +34.8 ps (over the 25 ps bound), in the buffer group, whose paths the
  later stages mend. The engine's clock tree, off by 26.1 ps at 840f72e, is now within.
  The predictions are flow settings and were not changed.
- Header path: behind ring or scrub work on the departure row a first copy reaches its slot
  in 9 to 12 cycles (11 measured), and 14 where it also waits behind a copy near the
  horizon, over the 8 of the requirements (*HMR engine specification*, Header path).
- The latency of a lone copy after its slot start varies by up to two cycles at
  `slot_shift` 0 and 1.
- While no free cell is left for a record, the release waits for every port, not only the
  busy one; admission bounds that case (*HMR engine specification*, Pacing).
- The engine's drop fed at the planned bumps misses the top's 1.5% on the layout of 105c097:
  2.43% VDD and 2.60% VSS with one point a bump, 1.54% and 1.57% with each bump landing on
  16 um of its strap (`make bump-ir`, `BUMP_LANDING` 0 and 16, after the slice's whole run).
  The sign-off figure feeds the whole M9 straps. The grid was not changed.
- The flow's drop analysis of the engine of dfcceb2 showed an unexplained drop at clock tap
  buffers under the channel mouths (`runs/engine-ir-grid.rst`); not looked at again.
- Hold buffers are 21,200 of the engine's 96,499 cells at 105c097, 44.5% of them on scan
  shift paths (`make hold-buffers`).
- The engine's audit patience of 3 stays: the audit searches each of its ports alone,
  about an hour or more a mode (`signoff/hmr_engine.toml`).
- Surviving mutants: slice 29 of 30 and 19 of 20 (whole run at 9669713), engine 27 of 30 and
  20 of 20 (whole run at a326d04). The five left are argued, not proved, to change nothing at
  the ports (`runs/mutant-survivors.rst`).
- The benches changed after the whole runs: the engine's `latency` run was extended to every
  slice and port, and the slice's `standby_newer` was added to the bench misses. At commit
  658530e the function checks (bench, coverage, mutants) pass at both levels with the figures
  above; the extended `latency` run was not simulated on the gate-level netlists.

## Building and testing

The test command, which CI runs on every landing, is

    make -j3 --output-sync=target test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks at both levels,
runs the slice bench's `line_rate` and `line_rate_gaps` at skid depths 2, 4 and 8 (`make
bench-depths`; the function checks run them at the design's depth of 3), synthesizes both levels, takes the
slice through global placement with its floorplan and scan check and writes its placed
netlist and views, proves the placed slice netlist (chains stitched, `scan_en` held at 0)
equal to its RTL, and runs the early sign-off on the placed slice and on the engine's
netlist with the placed slice's views. The two levels' function
checks run beside each other on 6 and 4 cores (`FUNCTION_JOBS_ENGINE`,
`FUNCTION_JOBS_SLICE`), and the other steps run beside them at `THREADS` (4), so no more
than 14 cores are busy. Each step's output is printed whole when the step ends, and plain
`make test` runs the same steps one after another. On a clean clone with an empty HOME it
took 17 minutes at commit b0e89ab, with other jobs loading the machine, against 32 minutes
one step at a time at commit 776a5a2, 11 minutes at commits 2247bb2 and 5adc841, 14 minutes at commit 043ca61, and 14 minutes
(814 s) at commit d97a717, the landed tree but for this sentence. The engine's function
checks set that time, most of it in the mutant check. Other targets:

| target | what it does |
|---|---|
| `make synth-slice synth-engine` | synthesis of each level |
| `make bench-depths` | the slice bench's `line_rate` and `line_rate_gaps` (blue 0 to 7 cycles behind red) at skid depths 2, 4 and 8 (`BENCH_DEPTHS`) |
| `make bench-misses` | the bench runs that fail on the RTL as it stands (`BENCH_MISSES`: `handover_order`, `standby_newer`), each an open item above |
| `make eq-slice-case` | the placed slice's equivalence proof on a netlist with one gate changed, which must end NOT-EQUIVALENT |
| `make place-slice place-engine` | floorplan, grid, placement and scan stitching |
| `make final-slice` | the slice's clock tree, routing, ECO and finish stages |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF at each corner, and SDC |
| `make gds-engine` | the engine's tree, routing, ECO, finish and GDS on the slice's hand-off, which it builds first if it is missing or stale |
| `make checks` | the own checks on the placed layouts (`doc/checks.rst`) |
| `make checks-routed` | the own checks on the finished layouts of both levels |
| `make hold-buffers` | the routed engine's hold buffers counted by the pins that they serve (*Own checks*) |
| `make rc-table` | the estimate's values fitted to the routed slice and M7 to the routed engine, and both estimates against extraction on each level's critical nets (*Timing closure*) |
| `make rc-geometry` | routed against global-route lengths, M2 share and vias of each level's critical nets, from the reports of `make rc-table`, which runs it |
| `make bump-ir` | the engine's power and drop checks with its supplies fed at bump points every `BUMP_PITCH` um along each M9 strap, each over `BUMP_LANDING` um |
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
