Repairs after release 1.0
=========================

Five faults of release 1.0 were mended in the RTL, each with a bench run that fails on the
RTL of commit 079edb8 and passes now, and four checks were brought up to what the
requirements ask. Both levels were laid out again from synthesis at commit 76bceb0, whose
RTL is that of commit 626d276. The slice was signed off whole on that layout; the engine's
whole run was not made, and only its slack and electrical checks ran.

Repairs
-------

===================================  ========================================================  ==========================================
Fault                                Mend                                                      Bench run failing at 079edb8
===================================  ========================================================  ==========================================
a packet with a good copy is lost    a path's next header waits while the path holds an        ``standby_handover``: "blue 0 cycles
                                     unresolved standby; a header of the same flow on the      behind: sent_copies stepped by 2,
                                     other path waits behind a header so held                  expected 3"
the egress stops after a placed      a path's queued standby marks are cleared when its        ``standby_discard``: "slice not idle
standby                              standby is placed                                         after 3000 cycles: 3 copies due"
a busy port stops the release        a copy whose port is busy with its queue full is          ``busy_port`` (slice): "0, 0 and 0 copies
                                     dropped and counted in ``slot_drops``; the release        left on ports 0 to 2"; engine
                                     waits only for the full queue of a free port              ``busy_port``: "slice 0 sent 0, 0 and 0"
line rate at skid depths 2 and 3     a packet's first words are written into the first head    ``line_rate`` at depth 2 (``make
                                     spare before the merge decision                           bench-depths``): "red accepted 666, blue
                                                                                               665"; 670 words of 80-byte packets
admission at the last cells          the paths' spare cells refill the head spares when the    ``last_cells``: "a 60-byte packet at
                                     free vector is empty                                      free_cells 2 and admit_cells 2 ...
                                                                                               admission expected"
the last slot of the wheel at        a copy bound for a due slot that the release has not      ``last_slot``: "slot_drops stepped by 6,
``slot_shift`` 0 and 1               passed takes it at once if it is vacant (one of two       expected 0" at ``slot_shift`` 0, and 9
                                     deferral entries hides it from the release), and          at 1
                                     otherwise waits for the release
===================================  ========================================================  ==========================================

``line_rate`` at the design's depth of 3 passes on the RTL of 079edb8 too (750 and 761 words
per 1,000 cycles there), so only its run at depth 2 fails there. Each repair's run was also
seen to fail on the integrated design with that repair alone undone: the merge's old header
wait fails ``standby_handover`` ("copy of packet 112 (flow 0, sequence 1074) ... was never
sent"), the writer's old mark clear fails ``standby_discard`` ("free_cells 253"), and a
pacer that places a waiting copy at once fails ``last_slot`` (copies before their slot and
a wheel entry overwritten).

The first mend of the last slot marked the next turn of every slot in 256 flip-flops; it
cost about 300 flip-flops, took the pacer's worst path at synthesis from -31 ps to -54 ps,
and still dropped copies at ``slot_shift`` 1 and reordered a flow at 0 under ``last_slot``.
It was replaced by the two deferral entries and the wait (30 flip-flops over 079edb8). The
first mend of the busy port dropped a copy at any full queue, which dropped copies of a
saturated egress with no port busy (``line_rate`` at depths 2 and 8: 80-byte packets of
flow 5 out of order); the drop now needs the port busy. The header wait for a standby let
the other path's next header of the same flow overtake it (``basic`` at seed 2, and
sign-off's gate-level runs at their seed 2: "copy of packet 10 ... was not sent ahead of
the copy of packet 11"), which the wait of the same flow behind a held header mends.

Checks changed with the repairs
-------------------------------

Each of these lets through something it did not before, and is listed as a weakness:

- ``make header-path`` reports a header whose path holds a standby as it arrives apart and
  holds it to no limit: 30 first copies across the bench, the longest 50 cycles in
  ``errors``. The requirement's 8 cycles bind without contention, and such a header waits
  for the other path's end.
- The slice bench's ``basic`` accepts a missing copy for a port that was busy in the last
  three cycles while five or more due copies for it wait, when ``slot_drops`` counts it.
- ``standby_handover``'s rounds behind three-copy packets accept S+1 and S+2 in either order,
  and a group of them may place fewer standbys than rounds.
- The slice bench's ``buffer`` run (ports 7 and 2) and the engine bench's ``basic`` and
  ``ports`` runs (every port) accept a copy dropped at a full queue of a busy port when it
  is counted.

Constraints and checks
----------------------

The constraints of both levels set ``set_max_transition 250`` in both modes, and both
sign-off configurations hold ``max_slew_ns = 0.25``; before, no stage read the set-up's
250 ps and repair and sign-off held Liberty's 320 ps. The slice's sign-off configuration
bounds the red and blue inputs at 0.485 ns, as its constraints do. CI's equivalence proof
reads the placed slice netlist (``3_place.v``, chains stitched, ``scan_en`` held at 0),
EQUIVALENT in 12 s, and ``make eq-slice-case`` ends NOT-EQUIVALENT on one AND gate turned
into an OR. CI's early run of the engine points the slice's views at the placed slice
(``-D slice_views``): sdc 23/23, constrained 19/19, exceptions 3/3 on 34,056 endpoints at
commit 079edb8's RTL with the new constraints.

Layout
------

At the planned skid depth of 4 the repairs and the slew limit took the finished slice from
7,017 to 7,250 um\ :sup:`2` of cells, and the floorplan's 53% made its die 148.122 x 152.280
um (22,556 um\ :sup:`2`, goal at most 22,500) and the engine 280,907 um\ :sup:`2` (goal at
most 280,000). Throughput no longer depends on the depth, so the slice now takes depth 3.
``make handoff`` at commit 76bceb0 (THREADS=5, under 7 minutes for both levels):

=================================  ======================  ======================
figure (flow's final stage)        slice                   engine
=================================  ======================  ======================
setup WNS at SS                    +22.5 ps                +33.5 ps
hold WHS at FF                     +12.6 ps                +12.8 ps
cells                              52,507                  95,557
cell area                          7,107.5 um2 (53.58%)    11,479.8 um2
die                                148.122 x 150.660 um    1,274.994 x 218.700 um
                                   (22,316 um2)            (278,841 um2)
router and antenna violations      0 and 0                 0 and 0
longest scan chain                 437                     393
=================================  ======================  ======================

MD5 (first eight digits): ``9e87716a`` slice DEF, ``e38d039b`` engine DEF, ``2ee232d9``
slice GDS, ``be4eabb9`` engine GDS. Pictures: ``slice-repairs.png`` and
``engine-repairs.png``. No script or patch of the flow fell out of use: the engine's ECO
stage still retunes the band taps (taps 3 and 4 each lost a delay buffer).

Sign-off
--------

``signoff run signoff/hmr_slice.toml -j 10 --record`` at commit 76bceb0 (README changes
uncommitted) ended in 2,049 s:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 757 s
   PASS  mutants      2 of 2 items passed, 870 s
   PASS  sdc          23 of 23 items passed, 2040 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==========================  ==========================
figure                         release 1.0 (117b9b0)       repairs (76bceb0)
=============================  ==========================  ==========================
setup slack, SS                +26.6 ps                    +27.1 ps
hold slack, FF                 +12.2 ps                    +12.6 ps
static IR drop                 0.68% VSS, 0.62% VDD        0.71% VDD, 0.61% VSS
power at the workload          81.92 mW                    81.54 mW
die                            22,276 um2                  22,316 um2
synthesis cells                38,919                      39,731
store and send                 979 and 979                 979 and 979
mutants, all and control       28 of 30, 19 of 20          26 of 30, 19 of 20
=============================  ==========================  ==========================

A trial whole run on the layout of commit abbe1a4 (before the header-order repair) had
failed ``gatesim`` at seed 2 of ``basic`` on both netlists, ``mutants`` at 24 of 30 and
``record``; the repair, the bench rounds of 311df85 and 76bceb0 and this run's new record
answer those three.

``signoff run signoff/hmr_engine.toml -j 14 --record`` on the engine of 76bceb0 (commit
06319a8, the slice's report of the run above in place for ``levels``) ended in 8,718 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 731 s
   PASS  drc          3 of 3 items passed, 2281 s
   PASS  slack        36 of 36 items passed, 3333 s
   PASS  ir           2 of 2 items passed, 3926 s
   PASS  sdc          23 of 23 items passed, 8367 s
   PASS  routing      6 of 6 items passed, 8718 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hmr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==========================  ==========================
figure                         release 1.0 (673e890)       repairs (76bceb0)
=============================  ==========================  ==========================
setup slack, SS                +25.3 ps                    +30.5 ps
hold slack, FF                 +15.3 ps                    +9.4 ps
static IR drop, worst rail     1.153%                      1.15% (VSS; VDD 1.10%)
power at the workload, TT      681.85 mW                   680.03 mW
die                            278,497 um2                 278,841 um2
synthesis cells                35,182                      35,292
egress per port                980                         979
mutants, all and control       27 of 30, 20 of 20          27 of 30, 17 of 20
=============================  ==========================  ==========================

The worst setup path is ``red_tvalid[2]`` into ``u_slice2``, and the worst data slew is
231.7 ps at ``slice_scan_out[35]`` against 250 ps. The mutant survivors are those of the
function checks: 27 of 30 and 17 of 20 caught. With the slice's drop, the own check ir-sum
gives 1.81% VDD and 1.76% VSS against 3%.

Own checks
----------

All passed on the new layouts: the slice's layout check (outline 22,316 um2, 53.58%,
chains of at most 437), scan flush of 20 and 31 chains, four-state reset at both levels,
flat timing (setup +22.5 ps, hold +12.6 ps, clk insertion 536.0 ps and skew 41.6 ps), the
clock report, the SLVT share (4.9% and 6.3%), header-path (703 first copies without
contention, longest 7 cycles; 38 pairs), held-request, and ir-sum on the engine's ir check
alone (1.81% VDD, 1.76% VSS).

Margin, estimate and hold-buffer tables
---------------------------------------

``make margin-table``, ``make rc-table CHECK_THREADS=2`` (4 minutes 12 seconds),
``make rc-geometry`` and ``make hold-buffers CHECK_THREADS=1`` ran on the layouts of
76bceb0 at commit 06319a8, beside the engine's whole run.

The margin table passes at the engine and misses at the slice's placement, whose
prediction of +14 ps (the mean of the fifth route and of dfcceb2) was 46.5 ps short.
Placement read -24.0 ps, with all 34 failing endpoints in the path group ``buffer``,
against its floor of -48 ps, and the tree and routing stages repaired them. The paths
were not read:

.. code-block:: text

   stage           group            wns_ps  margin  predicted  extracted     miss
   placement       all               -24.0   +14.0      -10.0       22.5    -32.5   slice
   clock tree      all                 5.2   +20.0       25.2       22.5     +2.7   slice
   route           all                20.8    -1.0       19.8       22.5     -2.7   slice
   placement       all                99.1   -45.0       54.1       33.5    +20.6   engine
   clock tree      all                40.5   +13.0       53.5       33.5    +20.0   engine
   global route    all                53.7    +4.0       57.7       33.5    +24.2   engine
   detailed route  all                41.0    +0.0       41.0       33.5     +7.5   engine
   miss hmr_slice: placement: predicts -10.0 ps against 22.5 ps extracted, -32.5 ps off, over 25 ps

The predictions were not changed: they are flow settings, and a new value would lay both
levels out again.

The estimate table still misses its 10% bound on the mean wire delay error, as at dfcceb2
(18.1% and 17.3% at global route, against 18.8% and 17.5%). The worst-path slack is now
within 30 ps of extraction on both levels, where the engine's was 195 ps off at dfcceb2:

.. code-block:: text

   hmr_slice   worst path u_pacer.s2_limit[5] -> u_pacer.s3_fits
               extracted 22.5 ps, placement 15.2 ps, global_route 24.1 ps
   hmr_engine  worst path red_tvalid[5] -> u_slice5/red_tvalid
               extracted 23.5 ps, placement 13.2 ps, global_route 13.3 ps
   miss hmr_slice: placement wire delay off by 33.3 % on average, over 10 %
   miss hmr_slice: global_route wire delay off by 18.1 % on average, over 10 %
   miss hmr_engine: placement wire delay off by 39.2 % on average, over 10 %
   miss hmr_engine: global_route wire delay off by 17.3 % on average, over 10 %

The engine's 47 critical nets of over 60 um now carry 57.0 vias each against 33.6 in the
global route (R ratio 1.19, 1.42 at dfcceb2), and the global-route estimate's spread of
resistance is 0.196. The cause found at dfcceb2, the global routes' geometry, stands.

Hold buffers are 22,638 of the engine's 95,557 cells (21,897 of 91,856 at dfcceb2), 39.5%
of them on scan shift paths, 20.7% from the slices to the stations and 16.9% at the
slices' north inputs.

Drop at the bump points
-----------------------

The engine's sign-off feeds every M9 strap along its whole length. ``make bump-ir``
(``scripts/bump_sources.py`` and sign-off's power and ir checks, 23 to 26 minutes at two
cores) fed the layout of 76bceb0 at the planned bump points instead, one every 50 um
along each of the 31 straps of a rail, centred on the die's middle. As single points:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1566 s
         fail drop/VDD: 2.4004 % (at most 1.5), 16.8 mV at u_slice0 (78.381, 134.253)
         fail drop/VSS: 2.5717 % (at most 1.5), 18 mV at u_slice7 (1196.59, 133.869)
         note: static, with ideal supplies: VDD at the 155 points of power.sources; VSS at the 155 points of power.sources

A point takes up to 16.6 mA into one node of a 1.6 um strap, so much of that drop lies
within a few microns of it. With each bump landing on 16 um of its strap
(``BUMP_LANDING=16``, points 2 um apart, 1,271 a rail):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1392 s
         fail drop/VDD: 1.5201 % (at most 1.5), 10.6 mV at u_slice0 (78.381, 134.253)
         fail drop/VSS: 1.5536 % (at most 1.5), 10.9 mV at u_slice7 (1196.59, 133.869)

The worst drop lies at the end slices, whose outer 40 um has straps on one side only. With
the slice's own drop (0.71% VDD, 0.61% VSS) the 16 um landings add to 2.23% and 2.16%,
under the shared 3%, while the top's share of 1.5% is missed by 0.02 and 0.05 points.
The grid was not changed. These runs came from trial configurations written by hand,
which ``scripts/bump_sources.py`` reproduces point for point, and ``make bump-ir THREADS=4``
at commit cffb63e read the same 2.4004% and 2.5717% in 1,547 s.

Left open
---------

- Mutant survivors at the slice: the descriptor write turn and the merge sweep term of the
  ingress enable (both argued before), the pacer's ``tick`` stuck at 1 in the pending count
  of the placement bound (it shows only with a lead under one slot at ``slot_shift`` 4 or a
  release 16 slots behind), and a bit of the merge's standby index stuck at 1 on a bad end,
  which marks a context three packets older that is almost never still live.
- The latency of a lone copy at ``slot_shift`` 0 and 1 still varies by up to two cycles.
