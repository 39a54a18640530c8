Third round of repairs
======================

Three faults of the RTL of commit 6739942, the RTL of the layouts of 840f72e, were mended, each
with a bench run that fails on that RTL and passes now. Both levels were laid out again from
synthesis by ``make handoff`` (``THREADS=4``) at commit 105c097, whose RTL is that of commit
4269e5a. Both levels were signed off whole on that layout, the slice at commit 9669713 and the
engine at commit a326d04, after the slice's run.

Repairs
-------

===================================  ========================================================  ==========================================
Fault                                Mend                                                      Bench run failing at 6739942
===================================  ========================================================  ==========================================
copies for free ports held and       each port keeps a share of the egress list; a copy        slice ``busy_free_ports``: "40 copies for
dropped once 32 copies wait for a    whose port has no room, or has copies waiting, joins      busy port 5: 0 of 10 copies for ports 0
busy port                            that port's queue of records in buffer cells, and the     to 2 ... left while port 5 was busy";
                                     release no longer waits for a full list                   engine ``busy_free_ports``: "slice 0's
                                                                                               copy for free port 1 ... due at 8538,
                                                                                               had not left at 8753", slot_drops +8
tready low at line rate for most     each packet starts in a bank that neither the egress      ``line_rate_gaps`` over every skew: tready
skews at skid depths 2 and 3         read nor the other path uses, the descriptor keeps        low on offered words at skews 0, 1, 4, 5,
                                     that bank, a path writes two words ahead of its header,   6 and 7 at depth 3 (168 cycles at skew 5)
                                     and the read yields only to a word that cannot wait;      and 0, 5 and 6 at depth 2
                                     the bank 0 hold is gone
a copy a horizon late after a        a copy written into a searched slot after the search,     ``late_copy_full_list``: 11 of 24 rounds;
full egress list                     or placed from a start slot among them in the cycle of    ``late_copy`` at every cycle of a slot
                                     the apply, stops the release short of that slot           with the full list: "flow 51's copy left
                                                                                               about 2,120 cycles after it was judged"
===================================  ========================================================  ==========================================

The first mend of the busy-port fault kept waiting copies in their wheel slots. Copies for free
ports then slipped past those slots and left up to 63 cycles late (slice ``busy_free_ports``:
"judged at cycle 8960 departed at 9182, later than 9119"), and the slice grew by 3,500
flip-flops, 43% of its synthesized area, so it was dropped for records in buffer cells, which
add about 230 flip-flops. A fixed share of four list entries per port failed the slice's
``buffer`` run, whose busy port holds about 40 one-cell copies: one record cell for each brought
the free count under ``admit_cells``. Each port now keeps one entry in reserve instead, so one
busy port can take up to 24.

The start-bank mend let each path take 80-byte packets back to back at about 930 words per
1,000 cycles, over the 833 that the egress sends of 5-word copies, so ``line_rate`` overloaded
the slice and its model, which does not model admission, reported the refused packets' copies
as order faults. The run now puts the model in lossy mode for that phase and accounts for every
header from the slice's counters. The read first yielded to any packet under way, and the
engine's ``latency`` found a lone copy two cycles late; it now keeps its bank where the word it
meets can wait without closing ``tready``. Synthesis found a false combinational loop through
the two paths' bank choices, which the floorplan's setup check stopped on; a packet under way is
now judged by its stream bank, which comes from registers.

Bench changes
-------------

- ``busy_free_ports`` (slice and engine), ``late_copy`` at every cycle of a slot with the full
  list, ``late_copy_full_list`` at 36, 38 and 40 copies and at a lead of four slots, and
  ``line_rate_gaps`` over every skew from 0 to 7 with two draws each, failing on any cycle of
  ``tready`` low while a word is offered. All are in the design's lists, and ``make
  bench-depths`` runs the sweep at depths 2, 4 and 8. ``make bench-misses`` keeps
  ``handover_order`` and ``standby_newer`` (below).
- For survivors of the mutant check: engine ``second_request`` (a second request held back
  behind headers), engine ``list_reserve`` (a list past its reserve) and slice
  ``lead_under_slot`` (a copy whose slot the release has taken); see
  ``mutant-survivors.rst``.
- Engine ``latency`` also times a lone copy from every slice to the ports at every distance
  from 1 to 7 (1,360 copies in place of 1,080), each to the cycle that the specification gives
  with its bus registers and a grant resting on another slice. With the expected figure left
  without bus registers, it fails at once ("a copy of slice 7 left on port 0 at cycle 36 of
  its slot, expected 33 at distance 7"), and with one register added to one bus in a scratch
  copy of the crossbar it fails where the run of 105c097 passed.
- Slice ``standby_newer`` sends packets of other flows on a path right behind a standby that
  waits for the other path's kept copy, and resolves the standby in each way that the
  specification gives. It fails in 18 of its 96 rounds ("a newer copy left at cycle 4111,
  after the first copy judged once the standby was resolved, at 4103"): the path retires
  its packets in order, so its ended packets of other flows stay in the loop behind the
  unresolved standby and its next header waits at the limit of four packets, or a
  provisional keep's commit waits. It is in ``make bench-misses``, and the RTL was not changed.

Layout
------

The first layout of this RTL, at commit 4269e5a, sized the slice from its netlist at 53% as
before. The netlist had grown (5,880 um\ :sup:`2` of cells and 632 um\ :sup:`2` of scan
area at the floorplan), so the die came to 148.122 um by 154.170 um (22,836 um\ :sup:`2`,
goal at most 22,500) and the engine to 1,274.994 um by 222.210 um (283,314 um\ :sup:`2`,
goal at most 280,000). The slice's whole run on it failed only on that goal ("fail
die_area_um2/max: 22836 (at most 22500)", setup +38.5 ps, hold +11.9 ps). The growth measured
on that slice is 1.14 (7,452 um\ :sup:`2` finished), and commit 105c097 packs the slice to
56% (``flow/slice/settings.tcl``), which puts the die at 148.122 um by 150.660 um.

=================================  ======================  ======================
figure (flow's final stage)        slice                   engine
=================================  ======================  ======================
setup WNS at SS                    +34.8 ps                +27.8 ps
hold WHS at FF                     +12.0 ps                +15.0 ps
cells                              55,693                  96,499
cell area                          7,417.7 um2 (55.92%)    10,893.8 um2
die                                148.122 x 150.660 um    1,274.994 x 218.700 um
                                   (22,316 um2)            (278,839 um2)
router and antenna violations      0 and 0                 0 and 0
=================================  ======================  ======================

At 4269e5a, with the 53% outline, the slice finished at +31.4 ps and the engine at +22.6 ps.
The placed slice's first estimate at 105c097 read -13.3 ps in the buffer group (the freeing
walk's search, reached from the egress's state through the new read grant), which the clock
tree and routing stages mended. MD5 (first eight digits): ``2c91472a`` slice DEF,
``67d66586`` engine DEF, ``77835025`` slice GDS, ``8eda0432`` engine GDS. Pictures:
``slice-repairs-third.png`` and ``engine-repairs-third.png``. No script or patch of the flow
fell out of use.

Sign-off
--------

``signoff run signoff/hmr_slice.toml -j 12 --record`` at commit 9669713 (the layout of 105c097
with the bench runs for three mutant survivors) ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 210 s
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  sdc          23 of 23 items passed, 1749 s
   SIGNOFF PASS hmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 37 inputs hash the same at commit a326d04, where
``signoff run signoff/hmr_engine.toml -j 10 --record`` followed it and ended in SIGNOFF PASS
in 9,146 s (21.2 GB at most):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 998 s
   PASS  slack        36 of 36 items passed, 3199 s
   PASS  sdc          23 of 23 items passed, 8228 s
   PASS  ir           2 of 2 items passed, 8569 s
         drop/VDD 1.1076 % (at most 1.5), 7.75 mV at u_slice3; drop/VSS 1.1609 %, 8.13 mV at u_slice5
   PASS  routing      6 of 6 items passed, 9126 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=686.36 period_ns=0.96 setup_slack_ns=0.024526 hold_slack_ns=0.013053
   SIGNOFF PASS hmr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The engine's inputs differ from those of 9669713 only in its bench, by the second form of
``list_reserve`` and the refusal accounting of ``ports``. An engine whole run at 9669713 had
been started before the slice's and failed on ``levels`` ("no run of its own has judged this
GDS"), since a hardened block's own whole run has to pass on the same GDS before the top's.
Its power check then counted the top's own logic alone (26.63 mW).

=============================  ==========================  ==========================
figure                         second repairs (840f72e)    third repairs (105c097)
=============================  ==========================  ==========================
slice setup slack, SS          +25.8 ps                    +41.1 ps
slice hold slack, FF           +12.2 ps                    +11.9 ps
slice static IR drop           0.62% VDD, 0.64% VSS        0.93% VDD, 1.17% VSS
slice power at the workload    81.71 mW                    82.47 mW
slice die                      22,276 um2                  22,316 um2
slice synthesis cells          40,032                      41,946
slice store and send           979 and 979                 993 and 975
slice mutants, all, control    26 of 30, 19 of 20          29 of 30, 19 of 20
engine setup slack, SS         +35.4 ps                    +24.5 ps
engine hold slack, FF          +10.3 ps                    +13.1 ps
engine static IR drop          1.10% VDD, 1.15% VSS        1.11% VDD, 1.16% VSS
engine power at the workload   680.01 mW                   686.36 mW
engine die                     278,497 um2                 278,841 um2
engine mutants, all, control   27 of 30, 18 of 20          27 of 30, 20 of 20
engine egress per port         981                         971
=============================  ==========================  ==========================

The slice's IR drop rose with its packing to 56%, worst at a clock leaf buffer (VSS 8.16 mV
at ``clkbuf_leaf_2_clk``). The own checks on the new layouts: the finished slice's layout
check, scan flush of 20 slice chains (longest 444) and 31 engine chains (longest 393),
four-state reset at both levels, flat timing (setup +20.1 ps, hold +12.0 ps, +32.7 ps at slice
pins, clk insertion 523.0 ps and skew 39.3 ps), the slice's clock report (insertion 249.5 ps,
skew 26.4 ps), SLVT shares of 8.7% and 5.3% and ``make header-path`` (1,150 first copies
without contention, longest 7 cycles) pass. ``make held-request`` failed at 4269e5a on the
engine's ``ports``, whose draw in that build refused 3 packets in slice 4, which its model did
not expect; with the refusal accounting added to ``ports`` it passes at the landed commit. ``make margin-table``
misses at the slice's placement (prediction +0.7 ps, extracted +34.8 ps, 34.1 ps off) and
passes at the engine. ``make rc-table`` misses at global route (18.4% slice, 20.2% engine).
``make hold-buffers`` counts 21,200 hold buffers among the engine's 96,499 cells, 44.5% on
scan shift paths. ``make bump-ir`` first ran before the slice's run and so counted the top's logic
alone (26.63 mW, 0.45%). Run again after it, the drop fed at the bumps misses the top's 1.5%
as at 76bceb0:

.. code-block:: text

   BUMP_LANDING=0   fail drop/VDD: 2.4277 % (at most 1.5), 17 mV at u_slice0 (78.381, 134.253)
                    fail drop/VSS: 2.6006 % (at most 1.5), 18.2 mV at u_slice7 (1196.59, 133.869)
   BUMP_LANDING=16  fail drop/VDD: 1.5374 % (at most 1.5), 10.8 mV at u_slice0 (78.381, 134.253)
                    fail drop/VSS: 1.5711 % (at most 1.5), 11 mV at u_slice7 (1196.59, 133.869)

``make ir-sum`` on the slice's whole run and the engine's ``--only`` run adds 2.04% VDD and 2.33% VSS (limit 3%).

``runs/signoff.csv`` holds the figures that the two ``--record`` runs wrote, the slice's at
9669713 and the engine's at a326d04.

After the whole runs, the bench's engine ``latency`` run was extended and the slice's
``standby_newer`` was added to the bench misses (Bench changes). At commit 658530e the
function checks (``signoff run --only bench,coverage,mutants``) pass at both levels, with
mutants at 29 of 30 and 19 of 20 in the slice and 27 of 30 and 20 of 20 in the engine; those
runs were not simulated on the gate-level netlists.
