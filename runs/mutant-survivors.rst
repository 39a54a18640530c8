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
