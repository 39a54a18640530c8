# HMR engine

The HMR engine of a broadcast media switch merges the red and blue copies of SMPTE ST 2022-7
protected media flows, keeps the first good copy of each packet, replicates it to up to three
output flows and paces each output flow as an ST 2110-21 narrow sender. It is one slice
(`hmr_slice`), hardened once and placed eight times in a row, under a top (`hmr_engine`) that
holds the 8x8 egress crossbar, the pacing time base and the root of the register ring. The kit
is ASAP7 with the fakeram memories of its ORFS platform, and the core clock is 1.042 GHz
(0.960 ns) at SS, 0.63 V, 100 C. The block is specified in *HMR engine specification*, and its ports,
ring protocol and registers in *HMR engine interface*, both under `doc/`.

<img src="runs/engine-repairs-fourth.png" width="640" alt="routed engine">

*The engine built at commit 80fb0b5, 1,275.0 um by 219.0 um, eight slices under the band
and the north strip (run record `runs/repairs-fourth.rst`).*

## Targets and results

Figures name the run that made them; the table of runs is `runs/runs.rst`. The RTL is that
of commit 80fb0b5: the RTL of release 1.0 (frozen at 7ef80d9) with the repairs of
`runs/repairs.rst`, `runs/repairs-second.rst`, `runs/repairs-third.rst` and
`runs/repairs-fourth.rst`, each of whose commits cites the bench run that failed before it.
Both levels were laid out again at commit 80fb0b5 by `make handoff` (`THREADS=4`), and the
later commits change benches and documents only. **The slice is signed off on that layout**:
its whole run at commit 34e05bb ended in SIGNOFF PASS with `--record`. **The engine is not
signed off on it.** Its whole run at commit 34e05bb failed on the mutant bar (25 of 30
caught, 26 needed) and passed every other check that had ended when this commit was made
(size, design, structure, equiv, rtl, bench, coverage, gatesim, power, crossings, grid,
electrical, slack, corners and ir). The bench rounds for its two new survivors came after it, and
with them the engine's function checks pass (27 of 30, commit 04979d0). A passing whole run of
the engine on this layout is open. The layouts of 105c097 (RTL of 4269e5a, before this round's
repairs) are the last on which both levels signed off (`runs/repairs-third.rst`). **Version
1.0** (commit 0f49fc4, `runs/release-1.0.rst`) and the second round of repairs (commit
840f72e, `runs/repairs-second.rst`) signed off both levels on earlier layouts, and their
figures stand in those records.

| target | specification | measured | run |
|---|---|---|---|
| slice setup at SS, 0.960 ns | slack >= 0 | +31.6 ps by sign-off (flow +25.6 ps) | slice whole run, 34e05bb |
| slice hold at FF | slack >= 0 | +11.6 ps by sign-off (flow +11.8 ps) | slice whole run, 34e05bb |
| slice static IR drop | <= 1.5% | 0.74% VDD, 0.64% VSS | slice whole run, 34e05bb |
| slice power at the workload |  | 82.29 mW | slice whole run, 34e05bb |
| slice die | 22,050 to 22,500 um2 | 148.122 x 150.930 um, 22,356 um2, 55.68% finished | slice whole run, 34e05bb |
| slice routing, DRC, LVS, constraint audit | clean | no overflow, 0 violations; DRC, LVS, sdc, exceptions, clocks and constrained pass | slice whole run, 34e05bb |
| data slew, slice | <= 250 ps (constraints) | electrical passes at `max_slew_ns = 0.25` | slice whole run, 34e05bb |
| engine setup at SS and hold at FF | slack >= 0 | slack check passes; worst in its reports +11.6 ps setup, +12.3 ps hold (flow +18.2 and +14.6 ps) | engine whole run, 34e05bb (not ended) |
| engine power at the workload, TT |  | power check passes, each slice at its own run's 82.29 mW | engine whole run, 34e05bb (not ended) |
| data slew, engine | <= 250 ps (constraints) | electrical passes at `max_slew_ns = 0.25` | engine whole run, 34e05bb (not ended) |
| engine static IR drop | <= 1.5% | ir check passes; 1.10% VDD, 1.16% VSS in its analysis logs | engine whole run, 34e05bb (not ended) |
| engine die | <= 280,000 um2 | 1,274.994 x 218.970 um, 279,185 um2 | engine flow, 80fb0b5 |
| engine setup and hold, flow's final stage | slack >= 0 | setup +18.2 ps at SS, hold +14.6 ps at FF, 0 router violations | engine flow, 80fb0b5 |
| flat timing of both levels | slack >= 0 | setup +22.8 ps at SS, hold +11.8 ps at FF (+22.8 and +39.3 ps at slice pins) | own check flat-timing, 80fb0b5 |
| clk insertion and skew, flat | <= 595 ps, <= 100 ps | 520.8 ps, 48.2 ps | own check flat-timing, 80fb0b5 |
| band registers against the slices' registers | <= 25 ps | 18.2 ps after the clock tree, **32.7 ps** at the final stage | engine flow, 80fb0b5 |
| slice clock pins, spread | <= 15 ps | 8.4 ps | engine flow, 80fb0b5 |
| engine cells |  | 95,430 after layout | engine flow, 80fb0b5 |
| store and send, slice workload | >= 950 words per 1,000 cycles | 993 and 975 | slice whole run, 34e05bb |
| line rate per path, skid depths 2 to 8 | 750 words per 1,000 cycles | 749 to 750 of four-word packets at a MAC's fixed gaps, blue 0 to 7 cycles behind red, with `tready` never low on an offered word; 939 to 953 of 80-byte packets offered in every cycle; at depths 2, 3, 4 and 8 | slice bench `line_rate` and `line_rate_gaps`, the design's list and `make bench-depths`, 34e05bb |
| egress per port, engine workload | >= 950 words per 1,000 cycles | 971 | engine function checks, 04979d0 |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20 (20 of 20 at 6d109af); engine 25 of 30 and 20 of 20 (**under the bar**), 27 of 30 and 20 of 20 at 04979d0 | slice whole run, 34e05bb; engine whole run, 34e05bb; function checks, 6d109af and 04979d0 |
| stage margins | within 25 ps | slice placement **46.0 ps** off; engine **27.1 to 35.5 ps** off at every stage | own check margin-table, 80fb0b5 |
| RC table, global route | within 10% | **18.9%** slice, **19.1%** engine | own check rc-table, 80fb0b5 |
| header path | first copy in its wheel slot within 8 cycles | met without contention (1,190 first copies, longest 7 cycles); **up to 14 cycles** behind ring or scrub work on the departure row; behind a standby of its own path 11 for other flows (`standby_other_flows`) and up to 93 for the standby's own flow, which waits for it | own check header-path, 34e05bb |

Figures resting on the fakeram memories' typical-only views are estimates.

## What is closed and what is open

Version 1.0 (commit 0f49fc4) signed off both levels on the layouts of dfcceb2. Since then
four rounds of repairs (`runs/repairs.rst`, `runs/repairs-second.rst`,
`runs/repairs-third.rst`, `runs/repairs-fourth.rst`) changed the RTL, the constraints and the
checks, and both levels were laid out again at 80fb0b5.

Closed: the specification, interface, design review and integration notes; the merge
protocol model check (`make model`); the RTL of both levels with the four rounds of
repairs, each with a bench run that fails on the RTL before it: copies for a busy port wait
in queues of records in buffer cells, and the buffer keeps a cell for the record of every
copy that has not yet reached the egress list or a queue, so with `admit_cells` at 31 or
more (32 at reset) a copy for a busy port never stops the release for the other ports
(`busy_free_ports` and `busy_last_cells` at both levels); a path's packets of other flows
are judged as they arrive while it holds an ended standby (`standby_newer`,
`standby_other_flows`); each path keeps line rate at every skew from 0 to 7
cycles at skid depths 2 to 8 (`line_rate_gaps`), and no copy is passed over by the release
after a full list or with a lead under one slot (`late_copy`, `late_copy_full_list`,
`lead_under_slot`); the engine's port latency, which the bench's `latency` run holds to the
cycle for lone copies from every slice to every port, bus registers and grants resting on
another slice included (*HMR engine specification*, Egress and header rewrite); the benches,
coverage and mutant bars at both levels; synthesis of both
levels and the placed slice's equivalence proof; both levels from synthesis to GDS and
hand-off views by `make handoff`; the slice's whole sign-off on the layout of 80fb0b5 (SIGNOFF
PASS, figures recorded); the own checks layout (slice), scan flush of every chain at both
levels (20 slice chains, longest 445; 31 engine chains, longest 393), four-state reset,
flat timing, clock report (slice insertion 234.8 ps, skew 21.8 ps), SLVT share (7.1% and
4.3%), header-path (without contention) and held-request on the new layouts.

Open:
- `handover_order` (`make bench-misses`) asks for P, Q and R of a standby handover in
  sequence order in every round and fails in the 52 of 400 rounds in which blue's good P
  reaches the port after red's Q; those rounds follow the specification, which judges a
  flow's headers in the order of arrival (*HMR engine specification*, Merge), so the run
  marks no fault of the RTL.
- The slice's skid depth is 3, one under the planned 4, so that the slice keeps its die
  within 22,500 um2 and the engine within 280,000 um2 (*HMR engine specification*, Skid
  depth). The slice is now packed to 56% for the same reason (*HMR engine specification*, Utilization).
- The engine's whole sign-off on the layout of 80fb0b5 is open (see Targets and results).
- The RC table misses its 10% bound on both levels (18.9% and 19.1% at global route on the
  layouts of 80fb0b5); the cause read at dfcceb2, the global routes' geometry, stands
  (`runs/closing-tables.rst`, Route geometry).
- The margin table misses at the slice's placement (prediction -20.4 ps, 46.0 ps off the
  extracted +25.6 ps) and at every stage of the engine (27.1 to 35.5 ps over the extracted
  +18.2 ps, which lies in the slices group). The predictions are flow settings and were not
  changed.
- The band registers lie 32.7 ps from the mean of the slices' registers at the engine's final
  stage, over the clock plan's 25 ps (18.2 ps after the clock tree); flat timing passes.
- Header path: behind ring or scrub work on the departure row a first copy reaches its slot
  in 9 to 12 cycles, and 14 where it also waits behind a copy near the horizon (14
  measured), over the 8 of the requirements (*HMR engine specification*, Header path). A
  header that meets its path's limit of four packets behind an ended standby can still wait a
  cycle or two, since the standby is passed a cycle after it reaches the oldest context.
- `standby_other_flows` passes at skid depths 3, 4 and 8; at depth 2, blue's `tready` falls on
  one word in 16 of its 120 rounds, where red's words, paused after each one, take the bank
  that blue's next word needs. The specification promises line rate at depth 2 only for the
  traffic of *Skid depth*, and this run is not in `make bench-depths`.
- The latency of a lone copy after its slot start varies by up to two cycles at
  `slot_shift` 0 and 1.
- With `admit_cells` under 31 the copies of the last packets admitted before the buffer is
  full can find no cell for a record, and the release then waits for every port for as long
  as their busy port stays busy (*HMR engine specification*, Buffer and cell life). At the
  reset value and above, the benches' monitor of that wait finds at most 24 cycles
  (`line_rate` at skid depth 4) against its bound of 32 (`make bench-records` runs it in the
  test).
- The cells kept for copies' records cost room: near a full buffer, packets whose copies wait
  in the wheel are refused or cut earlier than before (*HMR engine specification*, Buffer). The
  slice's `buffer` run now holds copies' heads up to cell 245, not 249, and the engine's
  `tables`, `stalled_port` and the slice's `busy_backlog` count refused headers that the old
  rule admitted.
- The engine's drop fed at the planned bumps missed the top's 1.5% on the layout of 105c097
  and was not measured on that of 80fb0b5:
  2.43% VDD and 2.60% VSS with one point a bump, 1.54% and 1.57% with each bump landing on
  16 um of its strap (`make bump-ir`, `BUMP_LANDING` 0 and 16, after the slice's whole run).
  The sign-off figure feeds the whole M9 straps. The grid was not changed.
- The flow's drop analysis of the engine of dfcceb2 showed an unexplained drop at clock tap
  buffers under the channel mouths (`runs/engine-ir-grid.rst`); not looked at again.
- Hold buffers are 22,260 of the engine's 95,430 cells at 80fb0b5, 39.1% of them on scan
  shift paths (`make hold-buffers`).
- The engine's audit patience of 3 stays: the audit searches each of its ports alone,
  about an hour or more a mode (`signoff/hmr_engine.toml`).
- Surviving mutants: slice 0 and engine 0, 14 and 29, argued as before, not proved, to change
  nothing at the ports (`runs/mutant-survivors.rst`).
- The slice's bench run `standby_foreign_end` and the engine's rounds in `fill` and
  `last_slot` came after the whole runs. The function checks (lock, design, bench, coverage,
  mutants) pass with them, the slice's at commit 6d109af and the engine's at 04979d0; those
  runs were not simulated on the gate-level netlists.

## Building and testing

The test command, which CI runs on every landing, is

    make -j3 --output-sync=target test

It runs the sign-off tool's lock, design, bench, coverage and mutant checks at both levels,
runs the slice bench's `line_rate` and `line_rate_gaps` at skid depths 2, 4 and 8 (`make
bench-depths`; the function checks run them at the design's depth of 3), runs the busy-port
runs of both benches with their monitor of a copy's wait for its record cell, which the
sign-off bench leaves out (`make bench-records`), synthesizes both levels, takes the
slice through global placement with its floorplan and scan check and writes its placed
netlist and views, proves the placed slice netlist (chains stitched, `scan_en` held at 0)
equal to its RTL, and runs the early sign-off on the placed slice and on the engine's
netlist with the placed slice's views. The two levels' function
checks run beside each other on 6 and 4 cores (`FUNCTION_JOBS_ENGINE`,
`FUNCTION_JOBS_SLICE`), and the other steps run beside them at `THREADS` (4), so no more
than 14 cores are busy. Each step's output is printed whole when the step ends, and plain
`make test` runs the same steps one after another. On a clean clone with an empty HOME it
took 14 minutes (814 s) at commit d97a717 on an otherwise idle machine, and 39 minutes at
commit 04979d0, the landed tree but for two bench tasks and the documents, beside the engine's
whole sign-off run. The function checks set that time, most of it in the mutant check. Other targets:

| target | what it does |
|---|---|
| `make synth-slice synth-engine` | synthesis of each level |
| `make bench-depths` | the slice bench's `line_rate` and `line_rate_gaps` (blue 0 to 7 cycles behind red) at skid depths 2, 4 and 8 (`BENCH_DEPTHS`) |
| `make bench-records` | the busy-port runs of both benches (`BENCH_RECORD_RUNS_SLICE`, `BENCH_RECORD_RUNS_ENGINE`) with the monitor of a copy's wait for its record cell |
| `make bench-misses` | the bench runs that fail on the RTL as it stands (`BENCH_MISSES`: `handover_order`), each an open item above |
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
