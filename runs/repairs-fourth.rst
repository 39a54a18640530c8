Fourth round of repairs
=======================

Two faults of the RTL of commit 4269e5a, the RTL of the layouts of 105c097, were mended, each
with a bench run that fails on that RTL and passes now. Both levels were laid out again from
synthesis by ``make handoff`` (``THREADS=4``) at commit 80fb0b5, whose RTL is that of the
landed tree. The slice was signed off whole on that layout at commit 34e05bb.
The engine's whole run at the same commit failed on its mutant bar, and a passing whole run of
the engine on this layout is open.

Repairs
-------

======================================  =====================================================  =============================================
Fault                                   Mend                                                   Bench run failing at 4269e5a
======================================  =====================================================  =============================================
the release stops for every port once   the buffer counts the copies not yet in the egress     slice ``busy_last_cells``: "146 packets for
the records of copies for a busy port   list or a queue and keeps a cell for each, one for     busy port 5: blue's copy for free port 0 had
have taken the last free cells          the empty tail of each port without a queue and       not left 100 cycles after its slot began";
                                        three for each held standby; packets take a cell       engine ``busy_last_cells``: "slice 0's copy
                                        only above that, and admission compares the free       for free port 0, due at 9870, had not left
                                        count less the counted copies                          at 9970 with port 5 busy"
a path's headers of other flows wait    the context behind an ended standby at the oldest      slice ``standby_other_flows``: "466 of 600
behind its ended standby once four      context retires first, and the standby moves into      copies behind blue's standby left late and
packets are held                        its place; two flip-flops mark a standby that sits     blue's tready was low on 4810 offered
                                        at the oldest context                                  words"; ``standby_newer`` in 18 of 96 rounds
======================================  =====================================================  =============================================

The buffer's count rises by a packet's copies when they go to the pacer and falls when a
copy is appended to the egress list, joins a queue or is counted off, so a copy for a busy
port always finds a cell for its record. The guarantee needs ``admit_cells`` of at least 31,
since up to three headers are admitted on one count before their copies are counted
(*HMR engine specification*, Buffer and cell life); below that the copies of the last packets
admitted can still wait. The record spare no longer waits for the packets' spares. The price
is room: a copy in the wheel keeps a cell, so near a full buffer packets are refused or cut
earlier than before. The slice's and engine's workload figures did not move (store and send
993 and 975, egress 971 words per 1,000 cycles in the function checks).

In the merge the four contexts of a path stay one ring retired in header order. Only packets
of other flows can stand behind an unresolved standby, since headers of its flow, and headers
that could become a standby, wait for it, so a flow's headers, commits and departures keep
their order. A standby is not passed while a second request of the other path, which may
resolve it, is in the loop. The specification's sentence on the order of a path's commits now
speaks of a path's packets of one flow.

Bench changes
-------------

- New runs, each in the design's list: slice ``busy_last_cells`` (the issue's input, with
  blue's packet for port 0 offered at cycle 500 and its slot after the point where, on the old
  RTL, the records take the last cells, and a second round with a 320-word packet cut for want
  of cells), engine ``busy_last_cells`` (port 5 held by another slice with its ``egr_tready``
  low) and slice ``standby_other_flows`` (120 rounds of a standby on blue with four to six
  packets of other flows behind it). ``standby_newer`` joined the list, and ``make
  bench-misses`` keeps ``handover_order`` alone.
- Both benches watch each copy's wait to join its port's queue while ``admit_cells`` is 31 or
  more, and fail a wait over 32 cycles. On the RTL of 2a3c37c it fails ``busy_last_cells``
  at both levels ("a copy for busy port 5 waited 33 cycles to join its queue, 33 of them
  without a record cell"). The sign-off bench compiles the monitor out, because it reads inside
  the design, so ``make bench-records`` runs it in the test on nine busy-port runs (longest
  wait 10 cycles); it also runs in ``make bench-depths``, where ``line_rate`` waits up to 24
  cycles at skid depth 4.
- Runs whose input held many copies in the wheel near a full buffer were changed to the new
  rule. The slice's ``buffer`` climbs its head cells in rounds above cells held by long
  packets, within the copies' reserve (heads now reach cell 245, 249 before). The engine's
  ``fill`` fills slice 1 with packets whose copies wait in the egress list, where they keep no
  cell. ``tables``, ``stalled_port`` (its random phase back at 50% offered load) and the slice's
  ``busy_backlog`` count the refused headers that the rule allows, which the draw of the
  simulator decides; before that, ``tables`` failed in the sign-off's simulator at seed 1
  ("refused_packets of slice 0 reads 2, expected 0"). In the project's simulator at seeds 1 to 8 and in Verilator
  at seeds 1 to 4 every run of both lists passes.
- The slice's list is twelve groups, the design check's limit; ``standby_newer`` and
  ``standby_other_flows`` run with ``ring`` and ``handover_arrival`` (127,312 cycles against
  the watchdog's 156,250).
- ``tests/cases/header_path/late_header.patch`` was made anew against the current ingress,
  where the old hunk no longer applied; ``make header-path`` fails on it.

Layout
------

=================================  ======================  ======================
figure (flow's final stage)        slice                   engine
=================================  ======================  ======================
setup WNS at SS                    +25.6 ps                +18.2 ps
hold WHS at FF                     +11.8 ps                +14.6 ps
cells                              55,268                  95,430
cell area                          7,408.3 um2 (55.68%)    11,268.1 um2
die                                148.122 x 150.930 um    1,274.994 x 218.970 um
                                   (22,356 um2)            (279,185 um2)
router and antenna violations      0 and 0                 0 and 0
=================================  ======================  ======================

Synthesis of the slice gives 41,719 cells, 8,683 of them registers (11 more than at 4269e5a),
and 5,887.0 um\ :sup:`2` of cell area (5,879.9 before). MD5 (first eight digits):
``7e965ad3`` slice DEF, ``3f2d5f67`` engine DEF, ``08e87dcb`` slice GDS, ``5bb483d5`` engine
GDS. Pictures: ``slice-repairs-fourth.png`` and ``engine-repairs-fourth.png``. No script or
patch of the flow fell out of use.

Sign-off
--------

``signoff run signoff/hmr_slice.toml -j 12 --record`` at commit 34e05bb ended in SIGNOFF PASS in
3,998 s, most of it the constraint audit of the functional mode:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 343 s
   PASS  mutants      2 of 2 items passed, 1655 s
         note: survivor 0 (all): rtl/hmr_buffer.sv:444: u_buffer.writer_descriptor_request[0] inverted ...
         note: survivor 98 (control): rtl/hmr_merge.sv:414: u_merge.end_against_standby[0] stuck at 1
   PASS  gatesim      24 of 24 items passed, 1711 s
   PASS  ir           2 of 2 items passed, 1863 s
   PASS  sdc          23 of 23 items passed, 3998 s
   figures: ... power_mw=82.287 period_ns=0.96 setup_slack_ns=0.031582 hold_slack_ns=0.011604
   SIGNOFF PASS hmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop is 0.74% on VDD and 0.64% on VSS, worst at a clock buffer of the memory group
(``clkbuf_memory8380``). Mutants were 29 of 30 and 19 of 20 in control. A first start of the run
at commit d5ffa14 stopped at its design check ("13 runs (at most 12)") and was ended.

``signoff run signoff/hmr_engine.toml -j 10 --record`` followed at commit 34e05bb, after the
slice's pass:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1601 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  power        4 of 4 items passed, 4200 s
         note: each hmr_slice counts with the 82.29 mW of its own run
   PASS  crossings    7 of 7 items passed, 4910 s
   PASS  grid         7 of 7 items passed, 5264 s
   PASS  electrical   13 of 13 items passed, 6752 s
   PASS  slack        36 of 36 items passed, 6767 s
   PASS  corners      11 of 11 items passed, 6775 s
   PASS  ir           2 of 2 items passed, 8357 s

Every check before the mutants passed too (size, design, structure, equiv, rtl, bench, coverage,
gatesim). The worst slacks in the slack check's reports are +11.6 ps setup at SS and +12.3 ps
hold at FF in the functional mode. The run had not ended when this record was written: its
routing, drc, lvs and constraint-audit checks, among others, had not reported, and it was
stopped unfinished. Its ir check, which passed, gives 1.10% on VDD and 1.16% on VSS in the
analysis logs.

Engine 5 and 11 were new survivors (``mutant-survivors.rst``). With the runs added for the new
survivors, ``signoff run --only lock,design,bench,coverage,mutants`` passes for the slice at commit
6d109af (29 of 30 and 20 of 20, survivor 98 caught by ``standby_foreign_end``) and for the engine at
commit 04979d0 (27 of 30 and 20 of 20, survivors 5 and 11 caught by ``fill`` and
``wheel+last_slot``).

=============================  ==========================  ==========================
figure                         third repairs (105c097)     fourth repairs (80fb0b5)
=============================  ==========================  ==========================
slice setup slack, SS          +41.1 ps                    +31.6 ps
slice hold slack, FF           +11.9 ps                    +11.6 ps
slice static IR drop           0.93% VDD, 1.17% VSS        0.74% VDD, 0.64% VSS
slice power at the workload    82.47 mW                    82.29 mW
slice die                      22,316 um2                  22,356 um2
slice synthesis cells          41,946                      41,708
slice store and send           993 and 975                 993 and 975
slice mutants, all, control    29 of 30, 19 of 20          29 of 30, 19 of 20
engine mutants, all, control   27 of 30, 20 of 20          25 of 30, 20 of 20
engine egress per port         971                         971
=============================  ==========================  ==========================

``runs/signoff.csv`` holds the figures that the slice's ``--record`` run wrote at 34e05bb; the
engine's lines are still those of a326d04.

Own checks
----------

On the layouts of 80fb0b5 (``make checks-routed`` and the others named): the finished slice's
layout check (die 148.122 by 150.930 um, 55.68% finished, 20 chains of 237 to 445 flops), scan
flush of 20 slice chains (longest 445) and 31 engine chains (longest 393), four-state reset at
both levels, flat timing (setup +22.8 ps, hold +11.8 ps, +39.3 ps hold at slice pins, clk
insertion 520.8 ps and skew 48.2 ps), the slice's clock report (insertion 234.8 ps, skew
21.8 ps), SLVT shares of 7.1% and 4.3%, ``make header-path`` (1,190 first copies without
contention, longest 7 cycles) and ``make held-request`` pass. ``make margin-table`` misses at
the slice's placement (prediction -20.4 ps, extracted +25.6 ps, 46.0 ps off) and at every
stage of the engine (27.1 to 35.5 ps over the extracted +18.2 ps, in the slices group).
``make rc-table`` misses at global route (18.9% slice, 19.1% engine). ``make hold-buffers``
counts 22,260 hold buffers among the engine's 95,430 cells, 39.1% on scan shift paths. The
engine flow reports the band registers 18.2 ps from the mean of the slices' registers after the
clock tree and 32.7 ps at the final stage, over the plan's 25 ps. ``make bump-ir`` and ``make
ir-sum`` were not run on these layouts: both need the engine's passing whole run.

Header path, per class, over the slice's list (``make header-path``):

.. code-block:: text

   without contention                    1,190 first copies, longest 7 cycles (limit 8)
   held by ring or scrub work             67 first copies, longest 14 cycles
   behind a standby of their path        standby_other_flows 600, longest 11 cycles;
                                         standby_newer 113, longest 93 cycles (the standby's
                                         own flow, which waits for it)

A clean clone of 34e05bb passed ``.ci/run`` with an empty HOME except the engine's function
checks, whose mutant bar failed as in the engine's whole run (25 of 30), in 33 min 53 s beside
the engine's whole run. A clean clone of 04979d0 passed ``.ci/run`` with an empty HOME in 38 min
52 s, also beside the engine's whole run. The two bench tasks of the last commits (the port hold
by slice 2 and the opening of an overload phase) were checked by every run of both lists in the
simulator and by the sign-off bench check of both levels.
