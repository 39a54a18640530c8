Sign-off of the engine
======================

The engine was run whole through ``signoff run signoff/hmr_engine.toml -j 10 --record`` on
its fourth route, built by ``make gds-engine`` at four threads from the RTL of commit
7ef80d9 on the slice's hand-off of the same commit, with the configuration of commit
1658643. The eight slices stand as hardened blocks with the routed slice's LEF, GDS and
Liberty at SS, TT and FF, each written in a session of its own.

Band clock
----------

The third route left the band's registers 67.1 ps from the slices' registers, against the
25 ps of the clock plan, and the flat skew at 97.5 ps of its 100 ps. The registers of each
tap sat within a few picoseconds of one another, but the taps' means spread over 65 ps
at the tree. The tree stage had delayed the early taps with a buffer on each tap's own
net, where its load of a whole tap made one buffer worth 37 to 64 ps against a step of
12 ps, so the four taps that got one overshot the slices by up to 52 ps.

The delay buffer now stands ahead of the tap buffer and drives only its input, which adds
a steady 21 ps at SS (BUFx2 in SLVT), and a tap gets one for each round in which its mean
is 8 ps or more before the slices' registers. The threshold sits below half a step because
the routed end taps came out 12 to 15 ps earlier against the slices than the tree's
estimate had them. Placement is unchanged.

=================================  ===============  ===============  ===========
figure (flow, extracted at SS)     third route      fourth route     limit
=================================  ===============  ===============  ===========
delay buffers on taps 0 to 7       0 0 1 0 1 1 0 1  1 0 1 0 2 1 0 3
band from the slices' registers    67.1 ps          22.5 ps          25 ps
band spread                        97.5 ps          32.1 ps
slice clock pins, latest           257.3 ps         249.9 ps         273 ps
setup slack, SS                    +28.3 ps         +51.3 ps         >= 0
hold slack, FF                     +12.2 ps         +12.0 ps         >= 0
hold buffers                       20,116           18,303
cells                              91,230           89,493
overflow, router violations        0, 0             0, 0             0
=================================  ===============  ===============  ===========

The own checks on the finished layouts (``make scan-engine flat-timing slvt-count`` on the
fourth route) pass: the 31 chains of the top flush, flat timing reads +35.0 ps of setup at
SS and +12.0 ps of hold at FF, with 504.2 ps of ``clk`` insertion and 37.8 ps of skew
(553.1 and 97.5 on the third route), and SLVT cells are 5.2% of the top.

.. code-block:: text

   figure (ps)                           value      limit result
   setup_worst                            35.0       >= 0   pass
   setup_worst_slice_pins                 63.2       >= 0   pass
   hold_worst                             12.0       >= 0   pass
   hold_worst_slice_pins                  31.1       >= 0   pass
   insertion clk                         504.2     <= 595   pass
   skew clk                               37.8     <= 100   pass
   insertion ring_clk                    864.7    <= 1000   pass
   skew ring_clk                          30.8     <= 200   pass

Sign-off
--------

.. code-block:: text

   PASS  size         2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    6 of 6 items passed, 118 s
   PASS  bench        14 of 14 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  rtl          6 of 6 items passed, 238 s
   PASS  coverage     4 of 4 items passed, 273 s
   PASS  gatesim      20 of 20 items passed, 575 s
   PASS  crossings    7 of 7 items passed, 837 s
   PASS  placement    4 of 4 items passed, 838 s
   OPEN  mutants      1 of 2 items passed, 1111 s
   PASS  grid         7 of 7 items passed, 1466 s
   PASS  macros       7 of 7 items passed, 2832 s
   PASS  power        4 of 4 items passed, 4335 s
           note: each hmr_slice counts with the 81.55 mW of its own run
   PASS  lvs          7 of 7 items passed, 4675 s
   PASS  drc          3 of 3 items passed, 5002 s
           note: the deck ran on 564 of the die's 2816 windows; --seed draws others
   PASS  parasitics   3 of 3 items passed, 6046 s
   PASS  electrical   13 of 13 items passed, 6047 s
   PASS  slack        36 of 36 items passed, 6050 s
   PASS  corners      11 of 11 items passed, 6050 s
   FAIL  ir           0 of 2 items passed, 6632 s
           fail drop/VDD: 6.505 % (at most 1), 45.5 mV at u_slice6 (1038.86, 131.553)
           fail drop/VSS: 6.3461 % (at most 1), 44.4 mV at u_slice1 (238.461, 133.869)
           note: static, with ideal supplies: VDD over its 26 pin shapes on M9; VSS over its 26 pin shapes on M9
   ERROR sdc          0 of 1 items passed, 14133 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/hmr_engine/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 14133 s
   ERROR clocks       0 of 1 items passed, 14133 s
   ERROR constrained  0 of 1 items passed, 14133 s
   PASS  routing      6 of 6 items passed, 14922 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hmr_slice: build/signoff/hmr_slice/report.json says FAIL
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       10 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hmr_engine (not signed off): 22 passed; failed: ir, clocks, sdc, constrained, exceptions, levels; open: mutants

The run took 4 hours 10 minutes at ten jobs. Sign-off's timer reads +45.8 ps of setup at
SS and +11.9 ps of hold at FF in the functional mode. DRC ran on 564 of the die's 2,816
windows and passed.

The constraint audit of the functional mode, on which the SDC, exception, clock and
constrained checks rest, was stopped at its 60-minute time-out; the shift mode's audit took
about 70 minutes. The configuration now sets a patience of 3, so these four checks have
not been judged on a routed engine. The level check reads the slice's whole run of commit
7ef80d9, whose verdict was FAIL on its mutants and one gate-level start. Both pass at
commit 776a5a2 (``signoff run signoff/hmr_slice.toml --only
lock,design,bench,coverage,gatesim,mutants``: 28 of 30 mutants, 16 of 16 gate-level runs),
but the slice has not run whole since. The mutants were 24 of 30 with the bench of this
run; at commit 776a5a2 ``--only bench,coverage,gatesim,mutants`` at the engine catches 27
of 30 and passes its bench, coverage and 20 gate-level runs.

Static IR drop
--------------

Sign-off prices M7, M8 and M9 at the kit's 0.4 ohm a square, where the flow's estimates
gave M8 and M9 almost none, and feeds each slice's 81.55 mW (117 mA) into its M6 supply
stripes at the middle of each stripe, 27 nodes of about 4.3 mA on one column down the slice
(``ir/VDD.current.csv``). The largest currents ran in the M8 straps, 12.7 mA from the M9
straps towards the slices' middles, and at 1.6 um every 25 um the M8 straps alone would
drop about 9.6 mV at the slices' current density, against the 7 mV of the top's 1%.

M8 pairs now stand every 6 um (engine fifth route, the same placement, 88,672 cells, flow
setup +45.4 ps, hold +12.4 ps, band 22.9 ps, no router violation). ``signoff run
--only ir`` on that layout, with the slices' power from their own run:

==================================  ===============  ===============  ==========
figure                              fourth route     fifth route      limit
==================================  ===============  ===============  ==========
VDD drop, worst node                6.51%, 45.5 mV   3.85%, 26.9 mV   1%
VSS drop, worst node                6.35%, 44.4 mV   3.77%, 26.4 mV   1%
worst drop at a cell of the top     1.76%, 12.3 mV   0.72%, 5.0 mV    1%
largest segment current, M8         12.7 mA          3.7 mA
==================================  ===============  ===============  ==========

The nodes still over 1% are the slices' own injection points. The slice's current leaves
its column along its own M6 stripes, 0.288 um wide, to the nearest M7 strap up to 5.9 um
away, and that stretch alone takes about 16 mV at 2 mA. No cell of the top drops more than
1%. The fifth route has not run whole through sign-off.

The own checks on the fifth route pass: its 31 chains flush, flat timing reads +35.0 ps of
setup at SS and +12.4 ps of hold at FF, with 509.8 ps of ``clk`` insertion and 38.8 ps of
skew, ``ring_clk`` reaches 866.9 ps with 26.4 ps of skew, and SLVT cells are 7.3% of the top.

Closing layout
--------------

The closing layout is the sixth route with the band retuned in the ECO (``engine-band``):
90,132 cells, flow setup +2.5 ps at SS, hold +13.9 ps at FF, band 17.2 ps from the slices'
registers, die 1,274.994 um by 218.430 um (278,497 um2), no overflow and no router
violation. Its picture is ``engine-closing.png``.

A whole run (``signoff run signoff/hmr_engine.toml -j 10 --record`` at commit 50c0423) was
stopped after two and a half hours when its machine was shut down. It had passed lock,
size, design, structure, bench, equivalence, coverage, RTL match, gate-level simulation
(20 of 20), crossings, placement, mutants, grid, macros, LVS, DRC, parasitics, electrical
and corners, and failed slack by 3.1 ps; its report is lost, and these verdicts are from
its console output only.

The layout was then rebuilt from a clean build folder at commit 1069759 with the same
figures as above, and the checks that the stopped run had not reached were run with
``signoff run signoff/hmr_engine.toml --only
slack,ir,power,routing,goals,sdc,exceptions,clocks,constrained -j 6 --out
build/signoff/hmr_engine.closing`` in 2 hours 3 minutes:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1655 s
           fail setup/func/SS: -0.003143 ns (at least 0), red_tvalid[5] to u_slice5/red_tvalid; 1 of 27555 endpoints miss, by 0.003143 ns in all
   PASS  exceptions   3 of 3 items passed, 5822 s
   PASS  clocks       16 of 16 items passed, 5822 s
   PASS  constrained  19 of 19 items passed, 5822 s
   PASS  sdc          21 of 21 items passed, 5827 s
   PASS  power        4 of 4 items passed, 6051 s
   PASS  ir           2 of 2 items passed, 7104 s
   PASS  routing      6 of 6 items passed, 7389 s
   ERROR goals        0 of 2 items passed, 0 s
           error bench_egress_words_per_kcycle: this run measured no figure bench_egress_words_per_kcycle; ...
           error die_area_um2: this run measured no figure die_area_um2; ...

The goals check errs because an ``--only`` run without the bench and size checks measures
neither of its figures; it has not been judged on this layout. Figures of the run:

==================================  ===========================================  ==========
figure                              value                                        limit
==================================  ===========================================  ==========
setup slack, SS                     -3.1 ps, red_tvalid[5] to u_slice5           >= 0
hold slack, FF                      +11.9 ps                                     >= 0
static IR drop, VDD                 1.094%, 7.66 mV at u_slice3                  1.5%
static IR drop, VSS                 1.147%, 8.03 mV at u_slice5                  1.5%
IR drop of both levels (ir-sum)     1.815% VDD, 1.760% VSS                       3%
power at the workload, TT           678.6 mW                                     -
constraint audit, both modes        passed within 97 minutes, patience 3         -
==================================  ===========================================  ==========

The constraint audit of both modes ended inside the run's first 97 minutes, where the fourth
route's functional audit alone passed 60; the unit path groups now name only the cells that
end paths. ``make ir-sum IR_SUM_ENGINE=build/signoff/hmr_engine.closing/report.json``
passes on the slice's whole run and this one.

The setup miss
~~~~~~~~~~~~~~

The one failing endpoint (``timing/func/SS/setup.rpt``):

.. code-block:: text

                              0.3850    0.9277 ^ input external delay
     1    1.5160    0.0161    0.0034    0.9311 ^ red_tvalid[5] (in)
     1    0.7081    0.0070    0.0150    0.9461 ^ input2726/Y (BUFx6f_ASAP7_75t_SL)
     1    0.9615    0.0133    0.0246    0.9707 ^ hold384905/Y (BUFx2_ASAP7_75t_R)
                    0.0133    0.0001    0.9708 ^ u_slice5/red_tvalid (hmr_slice)
                    0.0623    0.0133    1.2301 ^ u_slice5/clk (hmr_slice)
                             -0.0300    1.2001   clock uncertainty
                             -0.2324    0.9677   library setup time
                                       -0.0031   slack (VIOLATED)

The port budget counts from the mean clock arrival, 542.7 ps, and the slice's view asks
232.4 ps ahead of its clock pin, which the tree reaches at 270.1 ps. The top's own share of
the path is 43.1 ps: the port wire (3.4 ps), the input buffer (15.0 ps) and a hold buffer
(24.6 ps at SS). Without the hold buffer the path has +21.5 ps. Hold repair places it
because slice pins are repaired against 33 ps of uncertainty, the SDC's 8 ps and the 25 ps
by which the slice views read hold better than flat timing (R14 of the design review). The
slice's constraints leave the top 40 ps on the north inputs for port buffer, wire and clock
offset, and did not allow for a hold buffer there.

Attempts so far: the band retune (``engine-band``) moved the flow's figure from +2.7 to
+3.7 ps; a band lead of 13 ps in the retune worsened the band to 32.2 ps and left the flow's
setup at +3.1 ps, and was reverted. The flow reads +2.5 ps on this path where sign-off
reads -3.1 ps; the difference was not traced. The fix at the cause is in the budget split:
a wider north input budget in the slice's constraints, so that the slice's input logic
leaves room for the hold buffer, or a hold margin at these pins derived from the flat
figure rather than the view's. Neither has been run.

Whole run at 1435c10
--------------------

The slice's north inputs were widened to 485 ps at commit dfcceb2 (``slice-signoff``, North
input budget at 485 ps), and both levels were laid out again from the frozen RTL. The
engine's layout took the same floorplan, grid and settings: 91,856 cells, flow setup
+28.3 ps at SS and hold +15.1 ps at FF, band 21.4 ps from the slices' registers, no overflow
and no router violation. Its picture is ``engine-closing.png``.

The path that failed now reads, in the flow's timer on the finished engine:

.. code-block:: text

    529.81  529.81   clock network delay (propagated)
    385.00  914.81 ^ input external delay
      2.51  917.32 ^ red_tvalid[5] (in)
     15.59  932.91 ^ input2726/Y (BUFx3_ASAP7_75t_SL)
     33.18  966.08 ^ hold380627/Y (HB1xp67_ASAP7_75t_R)
    264.39 1224.39   clock network delay (propagated)      (u_slice5/clk)
   -190.52 1003.88   library setup time
             37.64   slack (MET)

The slice's view now asks 190.5 ps ahead of its clock pin where it asked 232.4 ps, so the
hold buffer fits. The worst north input is ``red_tvalid[6]`` at +34.7 ps.

The first whole run, at commit dfcceb2, was stopped after 102 minutes: every
slack item had passed, and the pending row for slack failed because nothing failed under
it. Both open rows were removed at commit 1435c10, and ``signoff run
signoff/hmr_engine.toml -j 14 --record`` ran whole on the same layout:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 222 s
   PASS  gatesim      20 of 20 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 1155 s
   PASS  crossings    7 of 7 items passed, 3234 s
   PASS  drc          3 of 3 items passed, 4315 s
   PASS  lvs          7 of 7 items passed, 4693 s
   PASS  electrical   13 of 13 items passed, 5375 s
   PASS  slack        36 of 36 items passed, 5378 s
   PASS  power        4 of 4 items passed, 5864 s
   PASS  ir           2 of 2 items passed, 7040 s

Sign-off reads setup +28.0 ps at SS (``u_slice5/egr_tvalid`` to the clock gate of station
5's source), hold +15.5 ps at FF, and a static drop of 1.10% on ``VDD`` (7.70 mV) and 1.15%
on ``VSS`` (8.07 mV). With the slice's 0.62% and 0.68% the two levels drop 1.72% and 1.83%,
added by hand from the two runs' ir logs. Mutants: 27 of 30 and 19 of 20 in control.

The shift audit started at the run's 120th minute and was still running at 165 minutes,
when this record was written; the functional audit had not started (its folder held the
script and no log, read after the session ended the run). An earlier version of this
paragraph said that the functional audit had ended in about 30 minutes, which the folder
does not bear out. The
routing, sdc, exceptions, clocks, constrained, goals, levels and record checks had not
reported, so this run has no verdict here, the figures above were read from the run's
reports before its ``report.json`` was written, and ``runs/signoff.csv`` holds none of them.

Whole run at 673e890
--------------------

Both levels were rebuilt at commit ae3bce6 from the frozen RTL with the same DEFs as at
dfcceb2 (slice ``f23cb4e4``, engine ``c692f91b``); the GDS is streamed without dates since
117b9b0, and the slice ran whole again on that GDS (``slice-signoff``, Whole run at
117b9b0). ``signoff run signoff/hmr_engine.toml -j 14 --record`` then ran whole at commit
673e890, with the bench's new run ``latency`` (below), in 4 hours 21 minutes:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 238 s
   PASS  gatesim      22 of 22 items passed, 491 s
   PASS  mutants      2 of 2 items passed, 785 s
   PASS  crossings    7 of 7 items passed, 2106 s
   PASS  power        4 of 4 items passed, 2899 s
   PASS  slack        36 of 36 items passed, 4130 s
   PASS  drc          3 of 3 items passed, 7041 s
   PASS  lvs          7 of 7 items passed, 9505 s
   PASS  exceptions   3 of 3 items passed, 14102 s
   PASS  clocks       16 of 16 items passed, 14103 s
   PASS  constrained  19 of 19 items passed, 14103 s
   PASS  sdc          21 of 21 items passed, 14110 s
   PASS  ir           2 of 2 items passed, 14568 s
   PASS  routing      6 of 6 items passed, 15634 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS hmr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ====================================  =================
figure                             value                                 limit
=================================  ====================================  =================
setup at SS, functional            +25.3 ps (``red_tvalid[3]`` into      >= 0
                                   ``u_slice3``)
hold at FF                         +15.3 ps                              >= 0
static drop VDD, VSS               1.10% (7.70 mV), 1.15% (8.07 mV)      1.5%
power at the workload, TT          681.85 mW                             -
die                                278,497 um2                           <= 280,000 um2
mutants                            27 of 30, 20 of 20 in control         85%, 70%
cells of all levels                345,997                               -
=================================  ====================================  =================

The worst setup path (``timing/func/SS/setup.rpt``, times in ns) is a north input, which
counts from the mean clock arrival at the port's registers:

.. code-block:: text

                              0.3850    0.9555 ^ input external delay
     1    1.0109    0.0146    0.0023    0.9579 ^ red_tvalid[3] (in)
     1    0.3270    0.0074    0.0164    0.9742 ^ input2724/Y (BUFx2_ASAP7_75t_SL)
     1    1.0753    0.0298    0.0324    1.0066 ^ hold381482/Y (HB1xp67_ASAP7_75t_R)
                    0.0298    0.0001    1.0068 ^ u_slice3/red_tvalid (hmr_slice)
                    0.0658    0.0135    1.2512 ^ u_slice3/clk (hmr_slice)
                             -0.0300    1.2212   clock uncertainty
                             -0.1891    1.0321   library setup time
                                        0.0253   slack (MET)

The figures are the engine's rows of ``runs/signoff.csv``. ``make ir-sum`` on the two
runs' reports: 1.720% on ``VDD`` and 1.830% on ``VSS`` against 3%, IR SUM PASS.

The constraint audit ran one mode at a time: the functional mode from the 75th minute for
76 minutes, and the shift mode after it for about 68 minutes, each searching the 4,453
ports one at a time before and after the exceptions (``timing/MODE/SS/audit.tsv``: 4,453
``before-port`` rows and as many ``after-port`` rows). Static IR on ``VSS`` and the routing
check ran after the audits, so the run ended at 261 minutes; the run reached every check
within the patience of 3, and the audit's length is set by the port count
(``signoff/hmr_engine.toml``, the comment above ``patience``).

The own checks on the same layouts (``make checks-routed``, ``make header-path
held-request``) pass: layout check of the slice, scan flush of 20 and 31 chains, four-state
reset of both levels, flat timing (setup +28.3 ps at SS, hold +8.8 ps at FF, +32.0 ps at
slice pins, ``clk`` insertion 549.0 ps and skew 49.4 ps), SLVT share 4.3% and 7.1%, the
slice's clock report (244.3 ps, 24.8 ps), header path (597 first copies without
contention) and held request, with ir-sum as above.

Idle-start latency
------------------

The mutant draw of 1435c10 left one new control survivor at the engine:

.. code-block:: text

   106,control,survived,,"rtl/hmr_egress.sv:316: the case match for 'if (start) begin'
   stuck at 0, in the logic of u_slice2.u_egress.descriptor_wait"

With that match stuck, a copy that starts from an idle egress does not note the grant of
its descriptor read, reads the same descriptor again in the next cycle and leaves one
cycle late. Copies that follow one another are untouched, since they start in the walk's
last word, and the output and its order stay the same, so no run saw it. The engine bench
now has a run ``latency`` (commit b4c0933): packets go one at a time into each slice, one
flow with one copy to the slice's own port, with 64-cycle slots and a lead of one slot, and
each copy's first word must leave at one cycle of its slot. That cycle was measured on the
design: 25 for slice 0 in the bench's count from the core reset's release, one more for
each slice position (the pacing count reaches each slice through the station pipeline), and
one more when the port's grant rests on another slice, as it does on slice 0 after reset.

The bench was compiled as the sign-off's bench check compiles it (Verilator, the design's
RTL list, ``tb/hmr_ref_model_pkg.sv`` and ``tb/hmr_engine_tb.sv``), once with the RTL and
once with the IDLE arm's ``descriptor_wait <= descriptor_grant`` removed from a copy of
``rtl/hmr_egress.sv``, and run with ``+test=latency`` at four seeds:

.. code-block:: text

   design, seeds 1 to 4    BENCH PASS
   mutated, seeds 1 to 4   BENCH FAIL latency: a copy of slice 0 left on port 0 at cycle 26
                           of its slot, expected 25 (cycle 1831)

The specification's egress section states the fixed latency. In the engine's whole run at
673e890 the bench passed with the new run (15 of 15), and the same draw gave
``106,control,caught,test=latency``: 20 of 20 in control.
