===============
Design review
===============

The plan was reviewed before design work by reviewers who had no part in it and who
worked concrete cases through it. Findings R1 to R15 come from that review and S1 to S6
from a second review of the revised plan. Each row gives the failing case, its
severity, the fix now in *HMR engine specification* and the test or run that covers
it. Slice bench runs are named ``slice:RUN`` and engine bench runs ``engine:RUN``. Bench
results are those of commit 940b39c, where every run of both benches passes. Layout figures
name their run in the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The 32-bit time wraps every 4.12 s. An output flow idle for 3.0 s keeps a
       departure time that then reads 1.1 s ahead, so all its copies are dropped
       beyond the horizon. Random memory at power-up and a reset do the same.
     - high
     - Departure rows have a valid bit, a stored time is used only within one horizon
       (plus one spacing) ahead, spare cycles scrub old rows, and the merge and
       departure state are swept after a core reset. The epoch bit of the first fix
       was removed by S5.
     - ``slice:pacing`` (idle flow across a forced wrap of ``time_now``),
       ``slice:resets``
   * - R2
     - After a core reset in mid-packet the MAC's next word is taken as a first word,
       and its ``tuser`` moves flow 0's window far ahead for 98 ms. After a ring reset
       in mid-handshake a stale acknowledge completes the next request.
     - high
     - Each ingress discards up to and including the next ``tlast`` after reset.
       Either domain's reset clears both sides of the ring crossing, and the node
       answers ERROR until it sees the core side idle.
     - ``slice:resets``, ``engine:resets``
   * - R3
     - Copies that find no slot are never counted off, so with the wheel full a
       20-cell packet whose three copies are dropped keeps its cells, and 13 such
       packets exhaust the buffer.
     - high
     - A dropped copy is counted off like a sent one, and a packet with no copy left
       gets a freeing walk once its tail is written.
     - ``slice:pacing`` (wheel held full by egress backpressure, ``free_cells``
       back to 256), ``engine:wheel``
   * - R4
     - The kept copy is refused at admission or ends bad while the other path's copy
       is being dropped as a duplicate, so the packet is lost although one copy was
       good.
     - high
     - A refused, cut or bad kept copy clears its bit by a second merge request. A
       duplicate arriving while the kept copy is still received is stored as a standby
       and placed if the kept copy ends bad.
     - ``slice:errors``, *Merge protocol model check*. Under other seeds the errors run
       found a freed standby placed again, fixed at 7ef80d9. At simulator seed 10 a standby
       placed when its bad kept copy's end reaches the merge leaves behind the next packet
       of its path, as the standby rules allow, and the reference model now accepts either
       order in that window. The errors run passes at simulator seeds 1 to 7 and 10.
   * - R5
     - A source switched upstream from sequence 1,000 to 40,000 is out of window on
       both paths for 26,536 packets (102 ms of video).
     - medium
     - Out-of-window packets are counted per flow, and at ``restart_limit`` the flow
       restarts at the packet in hand.
     - ``slice:window`` (jump of 2\ :sup:`15` + 1000 on both paths), *Merge protocol
       model check*
   * - R6
     - With the free list in the single-port descriptor memory, 80-byte packets need
       1.2 descriptor accesses a cycle, so the ingress stalls below one word a cycle.
     - high
     - Free cells are a flip-flop vector with a priority search and copy counts are
       flip-flops, so the descriptors see one write per cell stored and one read per
       cell sent.
     - ``slice:buffer`` (80-byte and 144-byte packets at line rate, 750 of 750 words per
       1,000 cycles since the cell writers queue two descriptors), ``slice:workload``
   * - R7
     - Two ring writes to one slice 8 ns to 12 ns apart: the second arrives while the
       first is crossing and is lost without a report.
     - medium
     - Every request is answered DONE, BUSY or ERROR, and requests 32 ring cycles
       apart never see BUSY.
     - ``slice:ring`` (back-to-back writes checked by read-back), ``engine:tables``
   * - R8
     - A ring write of a new spacing lands between a copy's departure read and its
       write-back, which restores the old spacing.
     - medium
     - A ring write to a departure row waits while a copy of that row is in flight.
     - ``slice:pacing`` (spacing written with copies in flight), ``engine:wheel``
   * - R9
     - With the port's driving cell and the 5% late derate, (25 + 260 + 300) x 1.05 =
       614 ps of insertion, over 595 ps. The ring clock had no budget.
     - high
     - (25 + trunk + slice tree) x 1.05 ≤ 595 ps with the trunk at 235 ps and the
       slice tree at 260 ps. ``ring_clk`` has 1.0 ns of insertion and 200 ps of skew.
     - The flat timing check at SS on both routed levels (*Runs*, engine fourth
       route): latest ``clk`` arrival at a flip-flop 504.2 ps with the derate, skew
       37.8 ps; slice clock pins at 249.9 ps, the slices' registers at 483.8 ps. The
       band's registers stand 22.5 ps from the slices' registers against 25 ps, and
       ``ring_clk`` reaches 864.7 ps with 30.8 ps of skew.
   * - R10
     - The slice's middle row of macros and channels is 140.5 um wide, wider than the
       140 um slice, and leaves no room for its logic.
     - medium
     - The slice is about 146 um wide, with logic in the channels and the rows above
       and below, and the strip about 1,260 um by 190 um.
     - The floorplan check, which passes on the placed slice in CI and holds the outline
       to the die area goal. The slice is sized from its measured growth to a 56% die,
       148.122 um by 150.660 um, 55.9% finished (third round of repairs, layout of
       105c097). The engine's strip is 1,274.994 um by 218.700 um there.
   * - R11
     - The IR-drop split gave the slice 1.5%, although the slice carries the densest
       current and the top's mesh the least.
     - medium
     - The split is 1.5% to the slice and 1.5% to the engine. The engine's figure
       includes the run of each slice's current along the slice's own M6 pins, where
       sign-off feeds it, so the engine's M7 and M9 pairs stand over each slice's supply
       column and its M8 pairs along the slice's stripe pairs, with the top's M9 pins as
       the feed points.
     - Sign-off's static IR check (*Runs*, layouts of dfcceb2): the slice drops 0.68%
       (limit 1.5%) and the engine 1.10% on ``VDD`` and 1.15% on ``VSS`` (limit 1.5%). The
       own check ``ir-sum`` adds the two levels' figures per rail against 3%.
   * - R12
     - One queue of released copies per slice, with grants held to ``tlast``, holds
       each port near 62% of the word rate under random traffic, below the 75% that
       100 Gb/s needs.
     - high
     - One list of released copies in the egress, in release order, and a registered
       port-busy vector, so the egress takes the oldest copy whose port is free. A port
       keeps a share of the list, and its further copies wait in a queue of records in
       buffer cells, so a busy port never stops the release for the others.
     - ``engine:ports`` (random ports at 100 Gb/s, no drops), ``engine:workload`` (the
       slowest port carries 978 words per 1,000 cycles against the goal of 950),
       ``engine:order``, ``slice:busy_free_ports`` and ``engine:busy_free_ports``
   * - R13
     - Counting from the capture edge, the wheel write of the header path landed seven
       cycles after the first word, leaving one cycle spare instead of two.
     - medium
     - The departure read is issued in cycle 2 from the replication output. The RTL
       computes the departure over cycles 3 and 4 and writes the wheel at the end of
       cycle 6, seven cycles after the first word, one cycle inside the 8-cycle limit.
       A ring access or a scrub that takes the departure row in cycles 1 to 3 delays the
       copy to 9 to 12 cycles, which is open.
     - ``hmr_header_path_check.first_copy_in_time`` (own check ``header-path``, every
       slice bench run): all 597 first copies without contention are written at 7
       cycles. ``pair_one_cycle_apart`` and ``pair_within_limit`` hold on 10 pairs that
       arrive together (7 and 8 cycles), seven of them directed in ``slice:pacing``.
       Copies whose departure row is taken by a ring access or the scrub (29, twelve of
       them at 9 to 12 cycles) are reported apart.
   * - R14
     - The top is timed with the slices' Liberty views, which read hold about 23 ps
       better than flat timing, so a path repaired to +5 ps is −18 ps flat at FF.
     - medium
     - Hold at the top keeps 25 ps more margin on paths at slice pins, flat hold at FF
       runs on every top layout, and the views are written one corner per session.
     - The flat timing check at FF and SS on the routed levels: worst flat hold +12.0 ps
       at FF and +31.1 ps on paths at slice pins on the engine's fourth route, +8.8 ps and
       +32.0 ps on the layouts of dfcceb2. The engine repairs hold with 33 ps of
       uncertainty on every register at a slice pin, and the slice's views are written one
       corner a session. The hold buffers that this puts on the north inputs (about 25 ps
       at SS) are allowed for in the slice's north input budget of 485 ps.
   * - R15
     - The stations hold 5,700 to 9,800 register bits, so the top comes nearer 24,000
       cells than 18,000, with more scan chains and a larger band tree.
     - medium
     - The top's estimate, chain count and band tree follow the first synthesis.
     - The first synthesis's cell count per unit, in its run record: 34,572 cells and
       11,437 flip-flops in 26 chains. At the first full pass the top has 35,190 cells
       and 11,993 flip-flops at synthesis, in 30 chains of at most 393, and 89,493 after
       layout (engine fourth route), 18,303 of them hold buffers.
   * - S1
     - Standby copies are stored beside kept copies, so the workload needs about 1.5
       bank writes per cycle against the one write of the plan.
     - high
     - Both paths write different banks in one cycle beside the read. The store figure
       counts kept words only.
     - ``slice:workload`` (at least 950 kept words stored and 950 sent per 1,000
       cycles), which stores and sends 979 at skid depth 3; the line-rate phases of
       ``slice:buffer`` with standby copies stored meet their rate
   * - S2
     - A cell is freed when its link is read while its payload words are still unread,
       so a new packet can overwrite them.
     - high
     - The last copy frees a cell when the read of its last word is issued.
     - ``slice:buffer`` (egress backpressure while the last copy is mid-cell)
   * - S3
     - One copy of a bad packet is sent and another counted off, and no copy frees the
       chain, so its cells leak.
     - high
     - A freeing walk runs whenever a count reaches zero without a copy that freed the
       chain from its head.
     - ``slice:errors``, ``slice:buffer`` (``free_cells`` back to 256),
       *Merge protocol model check*
   * - S4
     - In a burst due beyond the horizon, a dropped copy leaves its flow without a
       stored time, so the next packet departs at now plus the lead, ahead of earlier
       packets.
     - medium
     - Stored times are accepted up to one horizon plus one spacing ahead. A departure
       beyond the horizon drops and counts the copy and leaves the stored time.
     - ``slice:pacing`` (burst beyond the horizon, order per output flow)
   * - S5
     - A ``time_sync`` load moves the current slot and the stored departure times
       against each other, so flows are reordered.
     - high
     - The wheel and departure times run on a free-running pacing count that
       ``time_sync`` never loads. The loaded time is an offset at the top.
     - ``engine:time_sync`` (media time read back, pacing unaffected)
   * - S6
     - A corrupted sequence number far ahead on one path moves the window, so good
       packets of both paths are dropped.
     - high
     - A jump of 32 or more ahead is kept provisionally and committed only when its
       packet ends good. A copy of the same flow and sequence from the other path is
       meanwhile found as its duplicate.
     - ``slice:errors``, *Merge protocol model check*
