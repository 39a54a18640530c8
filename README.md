# HMR engine

The HMR engine of a broadcast media switch merges the red and blue copies of SMPTE ST 2022-7
protected media flows, keeps the first good copy of each packet, replicates it to up to three
output flows and paces each output flow as an ST 2110-21 narrow sender. It is one slice
(`hmr_slice`), hardened once and placed eight times in a row, under a top (`hmr_engine`) that
holds the 8x8 egress crossbar, the pacing time base and the root of the register ring. The kit
is ASAP7 with the fakeram memories of its ORFS platform, and the core clock is 1.042 GHz
(0.960 ns) at SS, 0.63 V, 100 C. The block is specified in *HMR engine specification*, and its ports,
ring protocol and registers in *HMR engine interface*, both under `doc/`.

<img src="runs/engine-repairs-second.png" width="640" alt="routed engine">

*The engine built at commit 840f72e, 1,275.0 um by 218.4 um, eight slices under the band
and the north strip (run record `runs/repairs-second.rst`).*

## Targets and results

Figures name the run that made them; the table of runs is `runs/runs.rst`. The RTL is that
of commit 6739942: the RTL of release 1.0 (frozen at 7ef80d9) with the repairs of
`runs/repairs.rst` and `runs/repairs-second.rst`, each of whose commits cites the bench run
that failed before it. Both levels were laid out again at commit 840f72e by `make handoff`
(`THREADS=4`). **Both levels are signed off** on that layout: the slice's and the
engine's whole runs at commit 840f72e each ended in SIGNOFF PASS with `--record`, and wrote
their figures into `runs/signoff.csv`. **Version 1.0** (commit 0f49fc4,
`runs/release-1.0.rst`) signed off both levels on the layouts before the repairs, and its
figures stand in that record.

| target | specification | measured | run |
|---|---|---|---|
| slice setup at SS, 0.960 ns | slack >= 0 | +25.8 ps by sign-off (flow +21.2 ps) | slice whole run, 840f72e |
| slice hold at FF | slack >= 0 | +12.2 ps by sign-off (flow +12.3 ps) | slice whole run, 840f72e |
| slice static IR drop | <= 1.5% | 0.62% VDD (4.34 mV), 0.64% VSS (4.48 mV) | slice whole run, 840f72e |
| slice power at the workload | | 81.71 mW | slice whole run, 840f72e |
| slice die | 22,050 to 22,500 um2 | 148.122 x 150.390 um, 22,276 um2, 53.91% finished | slice whole run, 840f72e |
| slice routing, DRC, LVS | clean | no overflow, 0 violations; DRC and LVS pass | slice whole run, 840f72e |
| data slew, both levels | <= 250 ps (constraints) | electrical passes at `max_slew_ns = 0.25` | both whole runs, 840f72e |
| engine setup at SS | slack >= 0 | +35.4 ps by sign-off (flow +32.1 ps) | engine whole run, 840f72e |
| engine hold at FF | slack >= 0 | +10.3 ps by sign-off (flow +11.5 ps) | engine whole run, 840f72e |
| engine static IR drop | <= 1.5% | 1.10% VDD (7.68 mV), 1.15% VSS (8.05 mV), fed over the whole M9 straps | engine whole run, 840f72e |
| IR drop of both levels | <= 3% per rail | 1.72% VDD, 1.79% VSS | own check ir-sum on both whole runs, 840f72e |
| engine power at the workload, TT | | 680.01 mW, each slice at its own run's 81.71 mW | engine whole run, 840f72e |
| engine constraint audit, DRC, LVS | clean | sdc, exceptions, clocks and constrained pass; DRC and LVS pass | engine whole run, 840f72e |
| engine die | <= 280,000 um2 | 1,274.994 x 218.430 um, 278,497 um2 | engine flow, 840f72e |
| engine routing | clean | no overflow, 0 violations, 0 opens and 0 shorts | engine whole run, 840f72e |
| flat timing of both levels | slack >= 0 | setup +23.8 ps at SS, hold +4.1 ps at FF (+31.0 and +32.1 ps at slice pins) | own check flat-timing, 840f72e |
| clk insertion and skew, flat | <= 595 ps, <= 100 ps | 517.3 ps, 59.7 ps | own check flat-timing, 840f72e |
| band registers against the slices' registers | <= 25 ps | 16.9 ps | engine flow, 840f72e |
| slice clock pins, spread | <= 15 ps | 8.5 ps | engine flow, 840f72e |
| engine cells | | 95,919 after layout | engine flow, 840f72e |
| store and send, slice workload | >= 950 words per 1,000 cycles | 979 and 979 | slice whole run, 840f72e |
| line rate per path, skid depths 2 to 8 | 750 words per 1,000 cycles | 749 to 750 of four-word packets at a MAC's fixed gaps with no overflow (blue 3 cycles behind red), 833 of 80-byte packets, at depths 2, 3, 4 and 8; **overflows** with other offsets of blue behind red at depths 2 and 3 | slice bench `line_rate` and `line_rate_gaps`, `make bench-depths` and `make bench-misses`, 840f72e |
| egress per port, engine workload | >= 950 words per 1,000 cycles | 981 | engine whole run, 840f72e |
| mutants | 26 of 30, 14 of 20 in control | slice 26 of 30 and 19 of 20; engine 27 of 30 and 18 of 20 | both whole runs, 840f72e |
| stage margins | within 25 ps | slice within; engine clock tree **26.1 ps** off | own check margin-table, 840f72e |
| RC table, global route | within 10% | **18.5%** slice, **18.5%** engine | own check rc-table, 840f72e |
| header path | first copy in its wheel slot within 8 cycles | met without contention (1,092 first copies, longest 7 cycles); **up to 15 cycles** under ring or scrub contention and up to 33 behind a standby of its own path | own check header-path, 840f72e |

Figures resting on the fakeram memories' typical-only views are estimates.

## What is closed and what is open

Version 1.0 (commit 0f49fc4) signed off both levels on the layouts of dfcceb2. Since then
two rounds of repairs (`runs/repairs.rst`, `runs/repairs-second.rst`) changed the RTL, the
constraints and the checks, and both levels were laid out again at 840f72e.

Closed: the specification, interface, design review and integration notes; the merge
protocol model check (`make model`); the RTL of both levels with both rounds of repairs,
each with a bench run that fails on the RTL before it; the checks widened by the first round
(busy-port drops accepted in `basic`, `buffer`, `ports`; S+1 and S+2 in either order in
`standby_handover`; `late_copy` kept off the first cycles of a slot; `latency` without a
latest departure), now restored and met; the benches, coverage and mutant bars at both
levels; synthesis of both levels and the placed slice's equivalence proof; both levels from
synthesis to GDS and hand-off views by `make handoff`; the slice's whole sign-off on the new
layout and the engine's on the same layouts (SIGNOFF PASS, figures recorded); the own checks layout (slice), scan flush of every chain at
both levels, four-state reset, flat timing, clock report, SLVT share, header-path (without
contention) and held-request on the new layouts.

Open:
- `handover_order` requires P, Q and R of a standby handover in sequence order in every
  round and fails in the 52 of 400 rounds in which blue's good P reaches the port after
  red's Q: the headers of a flow are judged in the order of arrival, so Q goes first
  (*HMR engine specification*, Merge). `handover_arrival`, in the design's list, holds the
  other 348 rounds to sequence order. `handover_order` runs in `make bench-misses`.
- `line_rate_gaps` over every offset of blue behind red from 0 to 7 cycles overflows a MAC
  at line rate at skid depth 3 with blue 5 cycles behind (a few words) and at depth 2 with
  blue 0, 5 and 6 behind (hundreds), where two first words or a first word and an egress
  read meet on bank 0. The design's list and `make bench-depths` run it with blue 3 cycles
  behind; the sweep runs in `make bench-misses` at depths 3 and 2.
- **A late copy can still leave a horizon late.** When the release catches up after a full
  egress list and a slot boundary falls just before its search, it stops one slot short; a
  copy held in stage 2 until then takes the current slot, and the next search passes that
  slot while stage 4 writes it. The slice bench's `late_copy_full_list` fails on it and runs
  in `make bench-misses`. It was found after both whole runs had started, and the RTL was not
  changed (`runs/mutant-survivors.rst`).
- With a lead under one slot, a copy placed in a
  due slot during a release search can still be passed over and leave a horizon late.
- A path can hold packets in the loop that are newer than its unresolved standby; no bench
  run aims at that case.
- The slice's skid depth is 3, one under the planned 4, so that the slice keeps its die
  within 22,500 um2 and the engine within 280,000 um2 (*HMR engine specification*, Skid
  depth).
- The RC table misses its 10% bound on both levels (18.5% and 18.5% at global route on the
  layouts of 840f72e); the cause read at dfcceb2, the global routes' geometry, stands
  (`runs/closing-tables.rst`, Route geometry).
- The margin table misses at the engine's clock tree: its prediction of +13 ps is 26.1 ps
  off (over the 25 ps bound). The slice's placement, off by 32.5 ps at 76bceb0, is now
  within. The predictions are flow settings and were not changed.
- Header path: under ring or scrub contention the first copy reaches its slot in up to 15
  cycles, over the 8 of the requirements (*HMR engine specification*, Header path).
- The latency of a lone copy after its slot start varies by up to two cycles at
  `slot_shift` 0 and 1.
- Sign-off feeds each of the engine's M9 pins along its whole length. Fed at the planned
  bumps instead (`make bump-ir`), the engine of 76bceb0 dropped 2.40% VDD and 2.57% VSS with
  one point a bump and 1.52% and 1.55% with 16 um landings, against its 1.5% share, worst at
  the end slices (`runs/repairs.rst`). The grid was not changed and `make bump-ir` was not
  run on the layouts of 840f72e.
- The flow's drop analysis of the engine of dfcceb2 showed an unexplained drop at clock tap
  buffers under the channel mouths (`runs/engine-ir-grid.rst`); not looked at again.
- Hold buffers are 20,270 of the engine's 95,919 cells at 840f72e, 42.6% of them on scan
  shift paths (`make hold-buffers`).
- The engine's audit patience of 3 stays: the audit searches each of its ports alone,
  about an hour or more a mode (`signoff/hmr_engine.toml`).
- Surviving mutants of the whole runs at 840f72e: slice 4 of 30 and 1 of 20, engine
  3 of 30 and 2 of 20. The bench runs added at commit 99c1464 catch five of them (function checks at
  0d9a152: slice 28 of 30 and 19 of 20, engine 27 of 30 and 20 of 20). The five left are
  argued, not proved, to change nothing at the ports (`runs/mutant-survivors.rst`).
- The whole sign-off runs of both levels used the bench of commit 840f72e; the runs added at
  99c1464 passed the function checks (bench, coverage, mutants) and were not run on the
  gate-level netlists.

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
one step at a time at commit 776a5a2, 11 minutes at commits 2247bb2 and 5adc841, and 13
minutes at commit 0d9a152, beside the engine's whole sign-off run. The engine's function
checks set that time, most of it in the mutant check. Other targets:

| target | what it does |
|---|---|
| `make synth-slice synth-engine` | synthesis of each level |
| `make bench-depths` | the slice bench's `line_rate` and `line_rate_gaps` (blue 3 cycles behind red) at skid depths 2, 4 and 8 (`BENCH_DEPTHS`) |
| `make bench-misses` | the bench runs that fail on the RTL as it stands (`BENCH_MISSES`: `handover_order`, `late_copy_full_list`, and `line_rate_gaps` over every offset at skid depths 3 and 2), each an open item above |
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
