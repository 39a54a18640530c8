Mutant survivors after the repairs
==================================

The sign-off mutant check on the RTL of the repairs left five survivors at the slice and six at
the engine. Each was modelled by a one-line edit in a copy of the RTL (for an engine survivor, in
the named slice alone) and run in the simulator against the bench. Where the fault changes
something that *HMR engine specification* fixes at the ports, the bench got a check or a short
directed test that fails on the faulty copy and passes on the RTL as it stands. The work also
found a fault of the RTL, which is recorded below and not mended.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 20 30

   * - Survivor
     - Fault
     - Verdict
     - Run that fails
     - Failing line on the faulty copy
   * - slice 7
     - ``tick`` stuck at 1 in the pacer's count of due slots
     - caught
     - ``last_cells+last_slot+late_copy``
     - "copy of packet 221 (flow 51, sequence 1, 16 bytes) ... judged at cycle 52852 departed at 54978, later than 53299"
   * - slice 12
     - ``merge_sweep_done`` stuck at 1 in the ingress enable
     - caught
     - every run
     - "tready of path 0 rose 130 cycles after the core reset ended, 131 expected"
   * - slice 29
     - bit 0 of the standby index stuck at 1 in the mark of a standby that ends bad
     - caught
     - ``errors+standby_bad_end``
     - "copy of packet 350 (flow 18, sequence 67, 32 bytes) ... was never sent"
   * - slice 0
     - the descriptor write turn flips on blue's lone request instead of on two requests
     - not caught
     - none
     - see below
   * - slice 107
     - bit 2 of the departure sweep row inverted at its register
     - not caught
     - none
     - see below
   * - engine 94
     - ``u_slice3``: the near flag set for every operation but copies
     - caught
     - ``wheel+last_slot``
     - "engine not idle after 3768 cycles: 1 copies due", then a copy of slice 3 "not sent ahead of" a later one
   * - engine 96
     - ``u_slice7``: ``s2_now_lead`` loaded only while a copy waits
     - caught
     - ``wheel+last_slot``
     - "copy of packet 2432 (flow 0, sequence 301, 64 bytes) to slice 7 ... departed at 3827, before its slot at 4085"
   * - engine 103
     - ``u_slice0``: ``defer_slot`` never loaded
     - caught
     - ``wheel+last_slot``
     - "copy of packet 2449 (flow 0, sequence 304, 64 bytes) to slice 0 ... departed at 6473, before its slot at 6697"
   * - engine 14
     - ``u_slice7``: the replication read stuck at 1 in ``merge_read_q``
     - not caught
     - none
     - see below
   * - engine 29
     - ``u_slice3``: ``table_busy`` stuck at 0 in ``ring_waited``
     - not caught
     - none
     - see below
   * - engine 0
     - ``b_op[1]`` stuck at 0 where a header's match is decided
     - not caught
     - none
     - see below

Survivor 12 was taken before to change nothing the specification fixes. It does: the merge's
sweep ends a cycle after the departure sweep, so the fault opens the ports a cycle early, and the
specification gives ``tready`` 131 cycles after the core reset ends. Every run of the slice bench
now holds each path to that cycle after every core reset. Survivor 29 marks the context three
packets older than a standby that ends bad. That context is live only while its kept copy still
waits for its second request, which the new test ``standby_bad_end`` arranges with the pacer's
queue near full, on both paths and in all four contexts, so that the lost request leaves a bit set
and a later good twin is judged a duplicate. Survivor 7 makes the release look a slot behind, so a
copy whose slot has passed while it was held in the pacer takes the current slot that the release
has just left, and leaves a horizon late. The engine's three caught survivors needed the slice
bench's near-horizon and spacing cases on every slice of the engine, which ``last_slot`` now runs.

The five survivors left change nothing at the ports:

- Slice 0. The turn only orders two descriptor writes that want the memory in one cycle. Each path
  needs at most one write every four cycles and queues two, so the other write goes a cycle later
  and no path stops taking words. ``line_rate`` on the faulty copy accepts 833 words per 1,000
  cycles on each path with 80-byte packets, as on the RTL, and the specification fixes the order of
  the two writes at no port.
- Slice 107. With bit 2 inverted at the register the sweep visits rows 4, 1, 6, 3, 0, 5, 2, 7,
  12, 9 and so on, all 128 rows in 128 cycles, and ends on row 127 in the same cycle, so the
  departure state is cleared and the ports open as before.
- Engine 14. ``entry`` is loaded in every cycle instead of after a read, but it is used only by the
  packet the merge places, in the cycle after the read it was loaded from, so the value used is
  the same.
- Engine 29. ``ring_waited`` differs only while a ring access of the departure memory is in
  flight, when ``table_busy`` keeps every ring access from issuing anyway, and the request falls
  in the cycle its answer is given.
- Engine 0. The fault lets a ring read of the merge state take the header branch of the decision,
  and every output of that branch (``keep``, ``duplicate``, the kind and the counters) is gated
  again with the header operation where it is used. A ring read writes no row.

A fault of the RTL
------------------

A copy written into the wheel in the cycle in which the release searches its slot is passed over,
and it leaves a horizon late. The release's view of the occupied slots does not include the copy
that stage 4 writes in that cycle, although the placement search does count it. Only a copy whose
slot is already due can meet it. With a lead of exactly one slot, the least that the specification
recommends, that is a lone copy whose first word reaches the port three cycles before a slot
boundary. The test ``lead_one_slot`` sends lone copies at every cycle of an 8-cycle slot and fails
on the RTL as it stands:

.. code-block:: text

   BENCH FAIL lead_one_slot: copy of packet 9 (flow 51, sequence 6, 16 bytes) to slice 0 output
   flow 0 port 1, judged at cycle 3175 departed at 5242, later than 3286 (cycle 5243)
   lead_one_slot: first word at cycle 5 of its slot

==============  ==============================================================
``slot_shift``  cycle of its slot at which a lone copy's first word arrives
                and the copy leaves a horizon late, lead of one slot
==============  ==============================================================
0, 1            none
2               1
3               5
4               13
5               29
6               61
==============  ==============================================================

At ``slot_shift`` 3 a lead one cycle longer than a slot avoids it, and a shorter lead meets it at
more cycles of the slot. A copy held in the pacer until its slot has passed meets it too when its
wait ends at a slot boundary, so ``late_copy`` lets its held copy arrive only at cycles 4 to 7 of
a slot. The engine bench's ``latency`` run uses a lead of one 64-cycle slot and arrivals at random
cycles of the slot, and it meets the fault without seeing it: it holds each copy to the cycle of its
slot, which a copy a horizon late keeps, and waits up to 40,000 cycles for it. With the model's
latest departure added by hand, the run at seed 2 reports "copy of packet 30 (flow 0, sequence 3,
457 bytes) to slice 5 output flow 0 port 5, judged at cycle 2709 departed at 18938", and as
committed it passes at that seed. ``lead_one_slot`` is in the slice bench but not in its list of
runs, because the sign-off bench and mutant checks need every listed run to pass.

Bench changes
-------------

- The scoreboard forgot a flow's last departure at a slice's reset only while the flow still had
  expected copies, so a run after another in one engine bench run compared its first copies with
  copies sent before the reset. It now forgets every flow of the slice.
- The engine bench runs a list of tests joined by "+", each from its own power-up, as the slice
  bench does, and its ``wheel`` run became ``wheel+last_slot``.
- ``standby_bad_end`` keeps blue's standby eight cycles behind red's long copy at the port. A
  header that waits for a free context can be judged after a later header of the other path, and
  the model, which does not know the four contexts of a path, would judge the two in the other
  order.

Sign-off function checks
------------------------

``signoff run signoff/hmr_slice.toml --only lock,design,bench,coverage,mutants -j 2`` and the same
for the engine, at commit 6e9c52a, each passed lock, design, bench, coverage and mutants. The
slice's took 16 minutes and the engine's 28:

.. code-block:: text

   slice   PASS  mutants      2 of 2 items passed, 584 s
           note: survivor 0 (all): rtl/hmr_buffer.sv:324: u_buffer.writer_descriptor_request[0]
           inverted in '&writer_descriptor_request', in the logic of u_buffer.descriptor_blue_turn
           note: survivor 107 (control): rtl/hmr_pacer.sv:296: u_pacer.sweep_row[2] inverted
   engine  PASS  mutants      2 of 2 items passed, 1403 s
           note: survivors were not tried for differences that no output uses: the design is too large
           note: survivor 0 (all): rtl/hmr_merge.sv:461: u_slice1.u_merge.b_op[1] stuck at 0 in
           'if (other_match) begin', in the logic of u_slice1.u_merge.duplicate
           note: survivor 14 (all): rtl/hmr_replicate.sv:47: u_slice7.u_merge.replication_read stuck
           at 1 in 'if (!rst_n) begin', in the logic of u_slice7.u_replicate.merge_read_q
           note: survivor 29 (all): rtl/hmr_pacer.sv:315: u_slice3.u_pacer.table_busy stuck at 0 in
           '!table_busy', in the logic of u_slice3.u_pacer.ring_waited

============================  ===================  ===================
mutants caught                repairs (76bceb0)    now (6e9c52a)
============================  ===================  ===================
slice, all                    26 of 30             29 of 30
slice, control                19 of 20             19 of 20
engine, all                   27 of 30             27 of 30
engine, control               17 of 20             20 of 20
============================  ===================  ===================

Slice coverage is 99.7% of lines and 98.9% of branches. The slice's survivors 7, 12 and 29 were
caught by ``last_cells+last_slot+late_copy``, ``ring`` and ``errors+standby_bad_end``, and the
engine's 94, 96 and 103 by ``wheel+last_slot``. ``make bench-depths`` passed at skid depths 2, 4
and 8 (833 words per 1,000 cycles on each path with 80-byte packets), and ``make header-path
held-request`` passed (711 first copies without contention, 38 pairs). The gate-level runs, the
whole sign-off of either level and the other own checks were not run on these commits, and the
faulty copies of the RTL were run in the project's simulator only, not in sign-off's.

Survivors of the sign-off check on the present RTL
==================================================

The sign-off mutant check on the present RTL left five new survivors, three at the slice and two
at the engine. They were modelled as before, an engine survivor in the named slice alone (chosen
by the instance path at time 0 in a copy of the module). Each now fails a listed run on its faulty
copy, and every run of both lists passes on the RTL as it stands. The work also found a second
fault of the RTL in the release, which is recorded below and not mended.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 20 30

   * - Survivor
     - Fault
     - Verdict
     - Run that fails
     - Failing line on the faulty copy
   * - slice 7
     - ``tick`` stuck at 1 in the pacer's count of due slots
     - caught
     - ``last_cells+last_slot+late_copy+lead_one_slot``
     - "copy of packet 140 (flow 51, sequence 9, 16 bytes) ... judged at cycle 26274 departed at 28394, later than 26921"
   * - slice 27
     - bit 183 of ``walk_pending`` cleared in every cycle without a start mark
     - caught
     - ``buffer``
     - "free_cells after walks of packets that their copies left reads 000000f6, expected 00000100"
   * - slice 28
     - bit 0 of the standby index stuck at 1 where a standby that ends bad marks its context
     - caught
     - ``errors+standby_bad_end``
     - "slice not idle after 3000 cycles: 3 copies due", then "copy of packet 654 (flow 17, sequence 185, 16 bytes) ... was never sent"
   * - engine 99
     - ``u_slice1``: ``head_valid[0]`` stuck at 0 where the spares refill blue's head spare
     - caught
     - ``fill``
     - "free_cells of slice 1 reads 3 with 256 cells of packets stored, 0 expected"
   * - engine 100
     - ``u_slice0``: the term for a header that can become a standby inverted in red's wait behind its standby
     - caught
     - ``order``
     - "copy of packet 274 (flow 2, sequence 4, 64 bytes) to slice 0 output flow 6 port 2, judged at cycle 11371 departed at 11513, later than 11279"

Survivor 7 escaped because ``late_copy`` no longer stopped the release. Its nine copies for port 5
filled the old port queue of four, but they leave room in the egress list of 32, so the near copy
waited only a few cycles and the copy held behind it never reached the wheel after its slot. The
fault matters only for such a late copy, and only when the release has already taken the current
slot, because it then takes the current slot instead of the next one. A tenth round of
``late_copy`` sends 36 copies for port 5 behind the stalled output at cycle 2 of a slot, and the
copies for port 5 are held to a slack of 600 cycles in that round.

Survivor 27 clears the walk mark of a packet whose head is cell 183 unless a start mark is made in
the same cycle. A mark survives only while the walk is idle and takes it at once. The mark of a
packet whose last copy starts before the tail is written waits for the tail, so it is lost.
``buffer`` now holds about 170 cells for port 7 and sends 24 pairs of a one-cell copy for port 7
and a 640-byte packet whose copy starts early, with heads that reach cells 170 to 187.

Survivor 28 was modelled in each of its eight comparators. Six are caught by the rounds that were
already in ``standby_bad_end``. The two left widen red's mark to index 1 or 3, so a red standby
in context 0 or 2 that ends bad also marks the next context. In red's own rounds that context is
either free, and taken later by a header that rewrites the mark, or retired by red's second
request in the same cycle. A third pass runs blue's shapes 4 and 5 with the paths swapped, in
which red holds four packets and the oldest waits for its second request, and the faulty copy
then retires that packet without it.

Survivor 99 drops a spare that it reclaims for blue's head spare while red's head spare is valid,
and it still counts that cell as free, so ``free_cells`` reads 256 at rest with fewer cells in the
buffer.
No engine run emptied a slice's free vector with admission open. ``fill`` now runs slice 1 out of
cells on blue with ``admit_cells`` at 2, and then stores 256 cells of packets with ``admit_cells``
at 1 behind the stalled output, which leaves ``free_cells`` at 0.

Survivor 100 holds every red header while red holds a standby, where *HMR engine
specification* (Merge) lets the headers of other flows go on. ``order`` ends with a 4000-byte
packet of a flow without copies on slice 0's blue path, red's 32-byte copy of it as a standby and
three 64-byte packets of flow 2 on red, each held to its latest departure. A fourth red packet
would wait by the limit of four packets a path, because the standby's context retires only with
the kept copy's end.

A late copy passed over by the release
--------------------------------------

With the egress list full the release stops, and when the output runs again it catches up with
the current slot in one search. The search span is taken a cycle before the search, so when a
slot boundary falls between the two, the search stops one slot short and the current slot is
still due. A copy held in stage 2 until that search ends takes the current slot as its start. The
next search is issued while the copy is in stage 3 and applied while stage 4 writes it, so it does
not see the copy and passes its slot, and the copy leaves a horizon late. The release gives way
only to a copy in stage 2. ``late_copy_full_list`` runs the full-list round at every cycle of a
slot and fails at cycle 0:

.. code-block:: text

   BENCH FAIL late_copy_full_list: copy of packet 44 (flow 51, sequence 1, 16 bytes) to slice 0
   output flow 1 port 1, judged at cycle 3488 departed at 5610, later than 4135 (cycle 5611)
   late_copy: flow 50's packets at cycle 0 of a slot, 36 copies for port 5

In a scan of the same round, the RTL failed at cycles 0, 6 and 7 of the slot with 36 copies and
lead-in times of 340 and 400 cycles, and at other cycles with 38 or 40 copies. ``late_copy`` takes
cycle 2 with 36 copies and a lead-in of 340 cycles, where the RTL passed at lead-in times of 320
to 400 cycles and failed at 420. ``late_copy_full_list`` is not in the design's list of runs, and
it belongs with the listed misses.

Run lengths
-----------

========================================================  ===============  ===============
run                                                       before           after
========================================================  ===============  ===============
``errors+standby_bad_end``                                88,712 cycles    100,937 cycles
``buffer``                                                63,546 cycles    67,108 cycles
``last_cells+last_slot+late_copy+lead_one_slot``          137,258 cycles   140,429 cycles
engine ``fill``                                           28.3 us          37.7 us
engine ``order``                                          11.8 us          12.4 us
========================================================  ===============  ===============

Every run stays within the 150 us watchdog, ``last_cells+last_slot+late_copy+lead_one_slot``
with the least margin (about 15,800 cycles). The faulty copies were run in the project's
simulator only, at its default seed and skid depth. The sign-off mutant check, ``make
bench-depths`` and the gate-level runs were not run on these commits.

Survivors after the third round of repairs
==========================================

The function checks on the RTL of the third round (commit 4269e5a) left three survivors at the
slice and five at the engine, where the engine then fell under its bar (25 of 30, at least 85%
asked). Each new one was modelled as above, and the bench got a run that fails on the faulty
copy.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 20 30

   * - Survivor
     - Fault
     - Verdict
     - Run that fails
     - Failing line on the faulty copy
   * - engine 27
     - ``u_slice3``: ``end_ready[0]`` inverted where a second request goes after a header
     - caught
     - ``order+second_request``
     - "kept_packets of slice 3 reads 6, expected 10 to 10"
   * - engine 7
     - ``u_slice6``: bit 5 of the egress's reserve count stuck at 0 in one port's room check
     - caught
     - ``busy_port+port_backlog+stalled_port+busy_free_ports+list_reserve``
     - "slice 6 sent 15 of 96 copies on free port 6" (the fault on port 3's check alone)
   * - slice 7
     - ``tick`` stuck at 1 in the pacer's count of due slots
     - caught
     - ``basic+lead_one_slot+lead_under_slot``
     - "copy of packet 5 (flow 51, sequence 2, 16 bytes) ... judged at cycle 1899 departed at
       3962, later than 2002"
   * - engine 0, 14, 29; slice 22, 109
     - as before (slice 109 is the former 107)
     - not caught
     - none
     - the arguments above hold on this RTL; engine 0 was run again with a counter on ring reads
       judged duplicate (8 in ``tables``, 2 in ``merge``) and changes nothing at the ports

Synthesis builds the reserve comparison as eight cells, one per port, all fed by the same sum,
and the first form of ``list_reserve`` stopped port 0 alone, so it met only port 0's check. The
run now stops four ports in each of four rounds, so every slice meets every stopped port at the
reserve. Its first form caught the fault in every port's check at once in both simulators.
The engine's whole run at 9669713 had ``second_request`` and the first form of
``list_reserve``, and engine 7 survived it (26 of 30). The second form came after that run
had started, and the engine's function checks with it leave engine 0, 14 and 29 (27 of 30).

Survivors after the fourth round of repairs
===========================================

The RTL of the fourth round (``runs/repairs-fourth.rst``) gave new draws. The slice's whole run
at commit 34e05bb left slice 0, the argued survivor of the descriptor write turn (now at line
444), and a new one in the control draw. The engine's whole run at the same commit caught 25 of
30, under its bar of 26: engine 0, 14 and 29 as before, and two new ones. Each new survivor was
modelled as before in a copy of the RTL, an engine survivor in the named slice alone (chosen by
the instance path at time 0), and now fails a listed run on its faulty copy, while every run of
both lists passes on the RTL as it stands.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 20 30

   * - Survivor
     - Fault
     - Verdict
     - Run that fails
     - Failing line on the faulty copy
   * - slice 98 (control)
     - ``end_against_standby[0]`` stuck at 1, so the end of any red packet resolves blue's
       standby
     - caught
     - ``errors+standby_bad_end+standby_foreign_end``
     - "copy of packet 10 (flow 24, sequence 1, 45 bytes) ... judged at cycle 3413 was never
       sent"
   * - engine 5
     - ``u_slice5``: group 10 of the pacer's second search left out of group 12's check alone,
       so with group 11 taken a search that finds group 10 first returns a slot of group 14
     - caught
     - ``fill``
     - "free_cells of slice 5 reads 255"
   * - engine 11
     - ``u_slice2``: bit 5 of the release range's high compare inverted, so start slots in group
       5 drop out of the range while the release is in a later group
     - caught
     - ``wheel+last_slot``
     - "copy of packet 3267 (flow 0, sequence 340, 64 bytes) to slice 2 ... departed at 17950,
       later than 17794"
   * - engine 0, 14, 29; slice 0
     - as before
     - not caught
     - none
     - the arguments above hold on this RTL

``standby_foreign_end`` sends red packets of other flows ahead of a packet that red ends bad
while blue holds its standby, so red's second requests for them can be taken while the standby is
held; only the end of the bad packet may resolve it, and it must place it. ``fill`` gained a round
on slice 5 that takes slots 174 to 194 with copies of a long lead and then fills slots 248 to 255
and 0 to 159 with one-cell packets, and ``last_slot`` a
closing phase whose start slots lie in group 5 while the release is in group 15. Before them no
run reached those states: admission holds about 57 three-copy packets a slice, so the wrapped
search in ``fill`` reached slot 72, and ``last_slot``'s late copies stayed within its slack.

The first form of the ``fill`` round modelled engine 5 as group 10 left out of every higher
group's check, and the sign-off check at commit 6d109af still counted it a survivor (26 of 30).
Sign-off's mutated netlist places the change in group 12's check alone, which matters only while
group 11 is taken, so the round now takes group 11 first. ``signoff run --only
lock,design,bench,coverage,mutants`` passes at commit 6d109af for the slice (29 of 30, 20 of 20)
and at commit 04979d0 for the engine (27 of 30, 20 of 20).
