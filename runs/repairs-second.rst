Second round of repairs
=======================

Seven faults of the RTL of commit 626d276, the RTL of the layouts of 76bceb0, were mended,
each with a bench run that fails on that RTL and passes now, and the checks that the first
round of repairs had widened were restored. Both levels were laid out again from synthesis
by ``make handoff`` (``THREADS=4``) at commit 840f72e, whose RTL is that of commit 6739942,
and signed off whole.

Repairs
-------

===================================  ========================================================  ==========================================
Fault                                Mend                                                      Bench run failing at 626d276
===================================  ========================================================  ==========================================
a copy for a busy port is dropped    released copies wait in one list of 32 entries in         slice ``busy_backlog``: "port 0 busy for
at release                           release order, the egress takes the oldest entry whose    96 cycles: slot_drops stepped by 1,
                                     port is not busy, and the release waits only while the    expected 0"; engine ``port_backlog``:
                                     list is full                                              "port 0 carried 665 words per 1000
                                                                                               cycles from the backlog, 950 required"
the egress stops or reorders after   the same list replaces the per-port queues and their      slice ``busy_order``: "the copy for port 0
32 releases past a busy port         6-bit release tags                                        left at cycle 1499, ahead of the older
                                                                                               copy for port 7"; engine ``stalled_port``:
                                                                                               "engine not idle after 3000 cycles"
line rate at skid depth 2            each path has a head spare of its own and writes a        ``line_rate_gaps`` at depth 2: "a MAC at
                                     packet's first word into it in cycle 1; at depth 2 the    line rate overflowed 15 times on red and
                                     egress leaves bank 0 free in the cycle after a first      1384 on blue"
                                     word while at most one copy waits
a path whose second requests wait    the two paths' second requests take turns, and the        ``path_starve``: "one- and two-word
is starved                           headers of a flow are judged in the order of arrival      packets: 486 copies sent, 576 expected"
a copy can leave a horizon late      the release search counts the copy that stage 4 writes    ``lead_one_slot``: "4 of 127 copies left
                                     into the wheel in the search cycle                        later than their slot allows"; engine
                                                                                               ``latency``: "248 slots after its latest
                                                                                               departure"
the next packet leaves ahead of a    a header of the flow of a standby that the other path     ``handover_arrival``: 973 of 3,600 copies
placed standby                       holds waits until the kept copy's second request places   out of order; ``standby_handover``: "4 of
                                     or discards it, and a path that holds a standby holds     them with red's S+1 first"
                                     back only the headers that need it
===================================  ========================================================  ==========================================

The first form of the standby wait held every header of the flow until the standby
register fell, one cycle after the loop had discarded it, and held every header of the path
that held the standby. ``line_rate`` then took 742 words per 1,000 cycles of 80-byte
packets at depth 3 (833 offered, 750 required), because the next packet's words wait for
its header. The wait now ends in the cycle of the discard and holds only headers of the
standby's flow or headers that can become standbys, and ``line_rate`` takes 833 at depths 2,
3, 4 and 8. A standby that ends bad after its kept copy has ended is now left to that
copy's second request, since freeing it at once met the kept copy's end in the same cycle
(``errors+standby_bad_end`` at seed 1: "standby_placed reads 20").

The egress list has 576 flip-flops of entries against 672 for the queues and their tags,
and synthesis put the slice's cells at 5,594 um\ :sup:`2` against 5,653 um\ :sup:`2`
before it. The release's view of stage 4 first decoded the written slot into all 256
slots, which put it on the pacer's worst path; it now sets one bit of the 32-slot window
that the search reads.

Checks restored
---------------

- The slice bench's ``basic``, ``buffer`` and ``busy_port`` and the engine bench's ``basic``,
  ``ports`` and ``busy_port`` require every copy at a busy port's full queue, with
  ``slot_drops`` unchanged. Each fails on the RTL of 626d276 (``basic`` at seeds 3, 5 and
  8 of the slice).
- ``standby_handover`` requires S+1 and S+2 in sequence order, and a standby and a bad
  packet in every round whose red S+1 header was taken at its port first. It fails on the
  RTL of 626d276 with 3 standbys in 4 such rounds. A round whose blue S+1 arrives first
  places no standby, because the headers of a flow are judged in the order of arrival
  (*HMR engine specification*, Merge).
- ``late_copy`` lets its held copy arrive at every cycle of a slot, and ``lead_one_slot``
  sweeps ``slot_shift`` 0 to 6. The engine's ``latency`` holds every copy to its latest
  departure, with a case of a lead of one slot and the first word at every cycle of a
  slot.

Open
----

- ``handover_order`` requires P, Q and R in sequence order in every round. It fails in the
  52 of 400 rounds in which blue's good P reaches the port after red's Q: Q is judged first,
  as the headers of a flow are judged in the order of arrival, and P leaves after it. In the
  other 348 rounds the three leave in order (``handover_arrival``). The run is kept in
  ``make bench-misses``.
- ``line_rate_gaps`` over every offset of blue behind red from 0 to 7 cycles overflows at
  skid depth 3 with blue 5 cycles behind (3 on red) and at depth 2 with blue 0, 5 and 6
  cycles behind (hundreds). The two first words or a first word and an egress read meet on
  bank 0 there. A rotation of each packet's starting bank removed every overflow in a trial,
  but lost throughput elsewhere (``workload`` 936 words per 1,000 cycles) and corrupted data
  in the engine's ``last_slot``, so it was not kept. The sweep runs in ``make bench-misses``
  at depths 3 and 2; the design's list and ``make bench-depths`` run it with blue 3 cycles
  behind.
- A late copy can still be passed over by the release and leave a horizon late. When the
  release catches up after a full egress list and a slot boundary falls just before its
  search, it stops one slot short, a copy held in stage 2 until then takes the current slot,
  and the next search passes that slot while stage 4 writes it. ``late_copy_full_list``
  fails on it ("copy of packet 44 ... judged at cycle 3488 departed at 5610, later than
  4135") and runs in ``make bench-misses``. It was found after both whole runs had started,
  and the RTL was not changed.
- With a lead under one slot, a copy that stage 3 places in a due slot during a release
  search can still be passed over and leave a horizon late. The specification asks for a
  lead of at least one slot.
- In the rounds where blue's P arrives after red's Q, R's first word arrives before or with
  P's in all 52, yet P leaves before R in 50 of them: a header that matches a packet still
  open on the other path goes first.
- A path can now hold packets in the loop that are newer than its unresolved standby. The
  standby runs pass at several seeds, but no run aims at that case.
- At skid depth 2 the slice's workload sends 973 words per 1,000 cycles (979 before).

Layout
------

The engine's first layout of this RTL, with the ECO's setup margin at 15 ps, finished at
+5.0 ps of setup. The ECO had left the slice inputs behind hold buffers at +16.3 ps, and the
finished layout's extraction read them 11 ps worse: the worst path ran from ``blu_tvalid[0]``
through an ``HB1xp67`` hold buffer (66 ps, 104 ps of slew) into the slice's input, whose view
asks 170 ps of setup. The slice's input hold requirement at FF had grown from 64 to 75 ps with
its new layout. The ECO now aims 25 ps clear (``flow/engine/settings.tcl``), and a trial from
the same routed database, then the rebuilt layout, finished at +32.1 ps.

=================================  ======================  ======================
figure (flow's final stage)        slice                   engine
=================================  ======================  ======================
setup WNS at SS                    +21.2 ps                +32.1 ps (+5.0 ps with
                                                           the ECO at 15 ps)
hold WHS at FF                     +12.3 ps                +11.5 ps
cells                              53,547                  95,919
cell area                          7,129.1 um2 (53.91%)    11,019.0 um2
die                                148.122 x 150.390 um    1,274.994 x 218.430 um
                                   (22,276 um2)            (278,497 um2)
router and antenna violations      0 and 0                 0 and 0
=================================  ======================  ======================

MD5 (first eight digits): ``e0526cb6`` slice DEF, ``561c81e2`` engine DEF, ``c3f8a1f0``
slice GDS, ``c9362492`` engine GDS. Pictures: ``slice-repairs-second.png`` and
``engine-repairs-second.png``. No script or patch of the flow fell out of use.

Sign-off
--------

``signoff run signoff/hmr_slice.toml -j 10 --record`` at commit 840f72e (the run record and
pictures uncommitted) ended in 1,334 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 229 s
   PASS  routing      6 of 6 items passed, 647 s
   PASS  gatesim      24 of 24 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1135 s
   PASS  sdc          23 of 23 items passed, 1324 s
   SIGNOFF PASS hmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/hmr_engine.toml -j 10 --record`` at the same commit, after the slice's
run, ended in 9,140 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3053 s
   PASS  ir           2 of 2 items passed, 6019 s
   PASS  sdc          23 of 23 items passed, 8620 s
   PASS  routing      6 of 6 items passed, 9140 s
   SIGNOFF PASS hmr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The engine's worst setup path at sign-off is the input ``blu_tvalid[1]`` into slice 1
(+35.4 ps), the path that the ECO's margin was raised for, and its worst hold is +10.3 ps at
FF. ``make ir-sum`` adds the two levels' drops to 1.72% VDD and 1.79% VSS (limit 3%).

=============================  ==========================  ==========================
figure                         repairs (76bceb0)           second repairs (840f72e)
=============================  ==========================  ==========================
slice setup slack, SS          +27.1 ps                    +25.8 ps
slice hold slack, FF           +12.6 ps                    +12.2 ps
slice static IR drop           0.71% VDD, 0.61% VSS        0.62% VDD, 0.64% VSS
slice power at the workload    81.54 mW                    81.71 mW
slice die                      22,316 um2                  22,276 um2
slice synthesis cells          39,731                      40,032
slice mutants, all, control    26 of 30, 19 of 20          26 of 30, 19 of 20
engine setup slack, SS         +30.5 ps                    +35.4 ps
engine hold slack, FF          +9.4 ps                     +10.3 ps
engine static IR drop          1.10% VDD, 1.15% VSS        1.10% VDD, 1.15% VSS
engine power at the workload   680.03 mW                   680.01 mW
engine die                     278,841 um2                 278,497 um2
engine mutants, all, control   27 of 30, 17 of 20          27 of 30, 18 of 20
engine egress per port         979                         981
=============================  ==========================  ==========================

The slice's worst setup path at sign-off runs from ``red_tvalid`` to the ingress count
(``u_ingress_red.count[2]``), and its worst hold path is a scan shift path in the pacer.
The own checks on the new layouts passed: the finished slice's layout check, scan flush of
20 slice chains (longest 431) and 31 engine chains (longest 393), four-state reset at both
levels, flat timing (setup +23.8 ps, hold +4.1 ps, clk insertion 517.3 ps and skew 59.7
ps), the slice's clock report (insertion 263.6 ps, skew 50.4 ps), SLVT shares of 4.4% and
5.9%, ``make header-path`` (1,092 first copies without contention, longest 7 cycles) and
``make held-request``. ``make margin-table`` passes at the slice and misses at the engine's
clock tree (prediction +13 ps, 26.1 ps off). ``make rc-table`` misses at global route on
both levels (18.5% and 18.5%). ``make hold-buffers`` counts 20,270 hold buffers among the
engine's 95,919 cells, 42.6% on scan shift paths. ``make bump-ir`` was not run on these
layouts.
