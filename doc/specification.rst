==========================
HMR engine specification
==========================

Design
======

The HMR engine (``hmr_engine``) merges the red and blue copies of SMPTE ST 2022-7
protected media flows, keeps the first good copy of each packet, replicates it to up
to three output flows and paces every output flow as an ST 2110-21 narrow sender.
The switch holds four engines, which together serve 32 red/blue port pairs.

An engine is one slice (``hmr_slice``) placed eight times in a row along a strip,
instances ``u_slice0`` to ``u_slice7`` from west to east, and a top that holds the
egress crossbar, the pacing time base and the root of the register ring. A slice
serves one red/blue port pair and up to 128 input flows, stores one word per cycle and
sends one word per cycle on its own 128-bit output. The crossbar carries the eight
slice outputs to the eight egress ports.

The core clock ``clk`` runs at 1.0417 GHz (0.960 ns), which is 4/3 of the 781.25 M
words/s of 100 Gb/s on 128 bits. A path at line rate therefore offers 0.75 words per
cycle, and the third of headroom is spent on copies before slot collisions bind. The
register ring runs on ``ring_clk`` at 250 MHz, asynchronous to ``clk``. The kit is
ASAP7 with the fakeram macros of its ORFS platform.

The ports, the ring protocol, the registers and the table layouts are specified in
*HMR engine interface*. The merge rules have their own Murphi models, which are
described with their sizes and findings in *Merge protocol model check*.

Parameters
----------

====================  ======  ============================================================
Name                  Value   Meaning
====================  ======  ============================================================
``SKID_DEPTH``        3       words of skid buffer per ingress path (2 to 8 accepted)
``FLOWS``             128     input flows and output flows per slice (7-bit index)
``CELLS``             256     buffer cells per slice (8-bit index)
``WORDS_PER_CELL``    4       words per cell, one in each payload bank
``SLOTS``             256     slots of the timing wheel
``PORTS``             8       egress ports of the engine
``COPIES``            3       output copies per input packet at most
====================  ======  ============================================================

Slice
=====

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 38

   * - Instance
     - Module
     - Memories
     - Job
   * - ``u_ingress_red``, ``u_ingress_blue``
     - ``hmr_ingress``
     - none
     - input register, header capture, skid buffer, ``tready``
   * - ``u_merge``
     - ``hmr_merge``
     - merge state
     - per-flow window, keep or drop decision, standby decision
   * - ``u_buffer``
     - ``hmr_buffer``
     - four payload banks, descriptors
     - cell allocation, word store, copy counts, freeing
   * - ``u_replicate``
     - ``hmr_replicate``
     - replication list
     - up to three copies per packet
   * - ``u_pacer``
     - ``hmr_pacer``
     - wheel, departure state
     - departure time, slot search with slip, release of due slots
   * - ``u_egress``
     - ``hmr_egress``
     - header tables A and B
     - list of released copies, cell walk, header rewrite, output stream
   * - ``u_ring_node``
     - ``hmr_ring_node``
     - none
     - ring stop in ``ring_clk``, crossing into ``clk``
   * - ``u_regs``
     - ``hmr_slice_regs``
     - none
     - registers, counters, table access ports of the units

Every memory stands behind a wrapper module of its own (``hmr_sram_256x128`` and so
on), which instantiates the kit macro as ``u_macro``. Clock gates are instances of
``hmr_clock_gate`` and synchronizers are instances of ``hmr_sync``. For simulation the
project supplies behavioural models of the six kit macros, because the kit's models of
``fakeram7_128x64`` and ``fakeregfile_128x64`` are empty or have other ports.

Header path
-----------

The first word of a packet carries its RTP sequence number and flow index in
``tuser``. The header path judges the copy, takes its first cell and places its first
output copy in the timing wheel. A memory read issued in one cycle returns its data in
the next. Cycle 0 is the cycle in which the first word is at the port.

=====  ==================================================================================
Cycle  Step
=====  ==================================================================================
0      First word at the port, taken into the ingress input register at the end of the
       cycle.
1      Header arbitration between red and blue (round robin). Merge state read and
       replication list read issued.
2      Merge loop with forwarding, sequence compare, window shift and bit set. The decision
       is registered and the new state is written. Admission check against the free
       count, and the head cell taken from the free vector. Departure state read for
       copy 0 issued from the replication list output.
3, 4   Departure time computed from the pacing time, the lead and the stored departure.
5      Slot search in the occupancy flops from the departure slot.
6      Wheel write and occupancy bit set. Departure state written back.
=====  ==================================================================================

The first copy of a kept packet is therefore written into its wheel slot at the end of
cycle 6, seven cycles after its first word is at the port. The limit is 8 cycles, which
leaves one cycle. The figure holds when the slot is free and no other header contends in
cycle 1, and a copy that waits for the release (section Pacing) is written later. A
header that loses the arbitration waits one cycle in its ingress, so the second of two
headers that arrive together is written after eight cycles. A header of a path that holds
a standby can wait for the other path's end, a header of the flow of a standby that the other
path holds waits for the end of the kept copy, and a header can wait behind a header of its
flow on the other path (Merge). These waits are contention too. Each copy takes as its pacing time
*now* the ``time_now`` of the cycle before the one that issues its departure row read.
Copy 0 so takes the ``time_now`` of cycle 1, later by the cycles that its header waits,
and copies 1 and 2 of a packet, written two and three cycles after copy 0, take *now* as
many cycles later.

A ring access to the departure memory or a scrub of its rows can also take the departure
row in cycles 1 to 3. The copy then goes through the pacer's placement queue and is written
9 to 12 cycles after its first word, over the 8-cycle limit. A copy in the queue behind a
copy whose departure may lie in the last 16 slots of the horizon also waits while that copy
stops the pacer's issue (Pacing), and is written later. It takes a later *now* by the
same rule, and copies issued from the queue one cycle apart take *now* one cycle apart.

The departure read of cycle 2 is issued before the decision is known. It is discarded
if the copy is dropped.

Merge
-----

The merge state holds one 64-bit row per input flow: the next expected sequence
number, a 32-bit window of sequences already taken behind it, a valid bit and a count
of consecutive out-of-window packets. Bit *i* of the window is set when sequence
*next* − 1 − *i* has been taken. Sequence arithmetic is modulo 2\ :sup:`16`, and *d*
is *seq* − *next* read as a signed 16-bit number.

====================  ==============================  ================================================
Case                  Decision                        New state
====================  ==============================  ================================================
row not valid         keep, provisional               unchanged until the packet ends
0 ≤ d ≤ 31            keep                            window shifted left by d + 1 with bit 0 set,
                                                      next = seq + 1, count = 0
32 ≤ d ≤ 32767        keep, provisional               unchanged until the packet ends
−32 ≤ d ≤ −1          keep if bit −d − 1 is clear,    bit −d − 1 set, count = 0
                      else duplicate
−32768 ≤ d ≤ −33      duplicate (out of window)       count + 1
====================  ==============================  ================================================

Bit 0 of the new window marks the packet in hand (sequence *next* − 1 after the
update), so that a later copy of it from the other path is found as a duplicate.

When the out-of-window count of a flow reaches ``restart_limit`` (a value of 0
disables the rule), the packet in hand restarts the flow instead of being dropped. The
restart is a provisional keep. The count is stepped as for any out-of-window packet
(it stops at 255), so the next out-of-window packet restarts the flow again if the
restarted copy ends bad. A source that jumps upstream is so followed within a few
packets, while late copies from a skewed path arrive between taken packets and reset
the count before it reaches the limit.

A provisional keep (the first packet of an invalid flow, a jump of 32 or more ahead and
a restart) leaves next and the window as they are. It is committed by a second merge
request when its packet ends good. The commit applies the sequence to the state found
then. A sequence ahead of next moves the window as a keep does (window = 1 when the row
is not valid or the jump is 32 or more), and a sequence within the window behind sets
its bit. A sequence out of the window restarts the flow (next = seq + 1, window = 1,
count = 0) only while the count is still at ``restart_limit`` or above, and otherwise
changes nothing, so a commit never moves next backwards. While the packet is open, a
copy of the same flow and sequence from the other path is found as its duplicate by
comparing it with the open packet's header. A corrupted sequence number on one path
therefore never sets or moves the window of a flow whose packets are good on the other
path. Across a jump of 32 or more and across a restart the merge accepts a skew between
the paths of less than one packet. A copy that arrives after the other path has
committed a later packet of such a jump is out of the window. A path's next header waits
until the commit of its own provisional keep has been written, so the commits of one
path's packets of a flow reach the state in packet order.

Second merge requests undo a keep that did not deliver. A kept copy that is refused
at admission, cut for want of cells or ends with the error flag sends a second request
that clears its bit, so that a later copy of the packet is kept. A provisional keep
leaves nothing to clear.

A copy judged a duplicate while the other path is still receiving the kept copy of the
same flow and sequence is stored as a standby and is not placed. The kept copy counts as
being received until its end has been taken into the merge loop, so a header judged in
the cycle between the kept copy's last word and its second request is a standby too.
When the kept copy ends good, the standby is discarded. Its remaining words are not
stored, and the cells it took are freed at once through a per-path standby cell vector.
When the kept copy ends bad or is cut, the standby is placed instead and counted in
``standby_placed``. It keeps the kept copy's provisional flag and sends the commit when
it ends good. From its placement it is the kept copy, so if it then ends bad it is
counted in ``bad_packets`` and its second request clears its bit. A standby that ends
bad before the kept copy has ended is freed at once through the same vector and counted
only as a duplicate. One that ends bad after the kept copy has ended is left to the
kept copy's second request, which places it (and it is then counted bad) or discards it.
A standby needs admission like a kept copy, and a standby that is not
admitted is only counted as a duplicate.

Each path holds one standby at a time. While a path holds a standby that is not yet
placed, discarded or freed, its next header waits if it is of the standby's flow or can
become a standby in turn, because it matches a packet that the other path has open or is
judging. The path's other headers go on. A header of the flow of a standby that the other
path holds also waits until the standby is placed, discarded or freed, and for one cycle
behind a header of its flow on the other path that is being judged and can become a
standby. Either wait ends in the cycle in which the kept copy's second request discards the
standby in the loop. After a placement it ends one cycle later, because a header taken
right behind the placement would have its departure read issued ahead of the standby's
copies. A standby placed at the end of the kept copy therefore takes its slots ahead of the
later packets of its flow on both paths.

The headers of a flow are judged in the order in which their first words arrived. Each
ingress reports the cycle in which a header arrives, and the merge counts for each header
waiting in an ingress the headers of the other path that arrived before it. A header waits
while the other path's waiting header of its flow arrived earlier. Headers that arrived in
the same cycle take turns as usual. The one exception is a header that matches a packet
which the other path still has open in the merge (judged, and not yet retired by its end).
That header goes first, so it becomes a standby before the other path's next packet of
the flow is judged. A copy whose first word arrives after the other path's next packet of
its flow has arrived is judged after that packet and leaves after it.

The loop takes one request per cycle. Headers go first, then second requests, then
ring accesses and the sweep after reset. In the cycle after a header that met a waiting
second request or ring access, a second request goes first, and a ring access when no
second request waits. The second requests of the two paths take turns, the path not
served last going first, so a waiting second request is never passed by two of the other
path's. A path holds up to four packets from their header to their second request, and
its next header waits while it holds four, so the turns keep both paths' headers moving
and neither path runs ahead of the other. A packet is retired with its second request, or
once it has ended if it sends none, and a path retires its packets in the order of their
headers. The one exception is an ended standby that waits for the other path's kept copy.
The packets behind it are retired past it, so neither the second requests nor, through
the limit of four, the headers of the path's packets of other flows wait for the kept
copy's end. The register file returns the
old row when a row is read and written in one cycle, so one forwarding register, holding
the flow index and the new state of the last update, covers back-to-back requests of one
flow from either path.

Memories
--------

A slice holds eleven macros, 88 in the engine. Accesses per cycle are those of traffic
at full rate. The fakeram macros have only a typical timing and power view, so
every figure below that rests on their timing or power is an estimate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Kit macro
     - Size (um)
     - Ports
     - Accesses per cycle
   * - merge state, 128x64
     - ``u_merge/u_merge_state``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 1 R, 1 W
     - one read and one write
   * - payload banks 0 to 3, 256x128 each
     - ``u_buffer/u_bank0`` to ``u_bank3``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1 RW
     - one per bank, three over the four banks
   * - descriptors, 256x34
     - ``u_buffer/u_descriptors``
     - ``fakeram7_256x34``
     - 8.93 x 42.00
     - 1 RW
     - one write per cell stored and one read per cell sent, 0.75 on average
   * - replication list, 256x64
     - ``u_replicate/u_replication_list``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 1 RW
     - one read per header, 0.5 at most
   * - wheel, 256x32
     - ``u_pacer/u_wheel``
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 1 RW
     - one write per copy placed and one read per copy released, 1 at most
   * - departure state, 128x64
     - ``u_pacer/u_departure``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 1 RW
     - one read and one write per copy, 1 at most
   * - header table A, 128x64
     - ``u_egress/u_header_a``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 1 RW
     - one read per copy sent, 0.25 at most
   * - header table B, 128x64
     - ``u_egress/u_header_b``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 1 RW
     - one read per copy sent, 0.25 at most

The macros cover 8,411 um\ :sup:`2` of a slice. The figures per cycle assume packets of
at least four words, so that each path presents at most one header every four cycles.
Ring accesses and the scrub of the departure state use cycles in which the datapath
issues no access, and can still meet a header that is already under way (Header path).

Buffer and cell life
--------------------

The buffer holds 256 cells of four words. Each packet has a first bank *b*, and word *k*
of each of its cells is stored in bank (*b* + *k*) mod 4 at the cell's address, so a
packet's words go to banks *b*, *b* + 1 and onwards and are read back in the same order.
The descriptor of every cell of the packet carries *b*. The two paths may write in the
same cycle, each to its own bank, beside the egress read, which makes up to three bank
accesses per cycle.

A packet's first word takes a bank that neither the egress read nor the other path's
packet uses in that cycle, blue's first word also avoiding red's. Every stream of words
then moves on by one bank per cycle, so streams that are under way never meet. A conflict
is left only where a stream starts again after a pause, which is where the egress read
starts a copy or resumes for want of credit, or where a path resumes after a stall. The
egress read keeps its bank when the word of a packet under way that it meets can wait a
cycle without closing its path's ``tready``. That holds while the path's skid buffer
would still have room for one more word, counting a word accepted in that cycle whenever
``tready`` is high. Otherwise the read waits a cycle and follows the packet, unless more
than one copy waits in the egress list, because the egress has to keep its rate when it
is behind. A copy therefore loses no cycle to a path that can absorb the wait. When both
paths want one bank, they take turns, the path that waited last going first. A write
that loses waits one cycle in its skid buffer.

Free cells are a 256-bit flip-flop vector with a priority search and a free count, so
allocation reads no memory. Each path has a head spare for the first cell of its next
packet and a spare cell for the further cells of a packet. Both are taken from the
vector ahead of use, head spares first, and the free count includes them. The vector
also keeps cells for the records of waiting copies (see below), and packets take a cell
only while the vector and the record spare hold more than those. When no cell is left
for packets and the free count is at least ``admit_cells``, the spare cells refill the
head spares. A header takes its own path's head spare, or the other path's while
that one holds no words. A packet is admitted at its header when the free count, less
the copies counted for records, is at least ``admit_cells`` and at least one cell is
free, and otherwise the copy is refused and dropped whole. The count compared lacks the
head cells taken in the two cycles before, so headers in consecutive cycles can each be
admitted on the same count.
The head cell is taken in cycle 2, and each further cell is taken as the packet reaches
it. A packet that runs out of cells is cut. Its remaining words are discarded and its
last stored word is marked as the last word and bad.

A path writes the first two words of a packet into its own head spare from cycle 1,
whether or not the loop has taken the header, because that is the cell that the loop gives
the header if the packet is kept or becomes a standby. The following words go to the same
cell once the loop has taken the header, so a header that the loop holds also holds its
path after two words. A header that waits a cycle for the other path's header therefore
does not stop its path. A cell is completed, and a packet ended, only with the decision, so
the words of a packet that is not stored are left in a cell that is still free. A first
word that finds its path's head spare empty waits for the decision and goes to the cell
that the loop gives its header.

The descriptor of a cell holds its link, a last-cell flag, the index of the last word
in the cell, the ``tkeep`` of the packet's last word, the error flag and the packet's
first bank. A cell becomes
readable when its descriptor is written, so the egress can follow a packet that is
still arriving. It waits at the last readable cell. The descriptor memory sees one
write per cell stored, kept or standby, and one read per cell sent. The egress read
goes first, then the two paths' writes in turn, then the records of waiting copies
(Egress and header rewrite), and the freeing walk last.

Each path queues up to two descriptor writes and stops taking words only when a cell
completes while both entries are full. A packet of five words completes its second
cell in the cycle after its first, so with a single entry it would lose a cycle on
every packet, and 80-byte packets on both paths would fall below line rate. With two
entries a path sustains more than 920 words per 1,000 cycles of such packets at every skid depth,
against the 750 of line rate. Queued writes of a standby are dropped when it is discarded. When a
path's standby is placed, every write still queued on that path loses its standby
mark, a write queued in the cycle of the placement included, so a later discard drops
only writes of the discarded standby.

Every open packet has a copy count (0 to 3), a bad flag and a tail-written flag in
flip-flops indexed by its head cell. The count is the number of copies placed and not
yet sent or counted off. A copy that starts its walk when the count is 1 and the tail
is written is the last copy and frees each cell when the read of the cell's last word
is issued. The cell is never freed when its link is read, because its payload words may
still be unread. A last copy that starts before the tail is written frees nothing,
because the writer still links cells from the packet's tail. A copy dropped for want of
a slot, and a bad packet's copy at release, are counted off without a walk. When a
count reaches zero and no copy freed the chain, the packet gets a freeing walk from its
head once its tail is written and no copy walks it. The flip-flops of the packet are
released when its freeing walk or freeing copy starts, and the walk keeps its position
in its own registers, so the head cell can be taken by a new packet while the walk
goes on. A freed cell is never on a live chain, and when traffic stops every cell
returns to the free vector.

A copy that waits for room in the egress list is kept as a record in the descriptor of
a cell of its own, holding the copy's head cell in bits 15:8, its output flow in bits
22:16 and the link to the port's next record in bits 7:0. Record cells come from the
free vector through a record spare, which is filled only while a copy waits to join a
queue. The free count includes the spare and leaves out every cell that holds a record
or a port's empty tail. A record cell never becomes readable, so no copy or walk ever
reads it as a packet's cell.

Any copy that has not yet reached the egress list or a queue may need a record, because
its port may be busy when it is released. The buffer counts these copies, from the
cycle in which a packet's copies go to the pacer to the cycle in which each is appended
to the list, joins a queue or is counted off. The free vector and the record spare keep
one cell for each counted copy, one more for the empty tail of each port without a queue,
up to the count, and three for each path's held standby, whose copies are counted only
once it is placed. A copy for a busy port therefore always finds a cell for its record.
The copies of a packet are counted a cycle after its head cell is taken, so up to three
headers admitted on one count and the cells given to packets in those cycles lie
outside the kept cells. They stay within the margin that admission leaves while
``admit_cells`` is at least 31. With a lower ``admit_cells`` the copies of the last
packets admitted before the buffer is full can still wait for a cell, and the release
with them.

Replication
-----------

The replication list holds one row per page and input flow, two pages of 128 rows. The
page in use is bit 0 of ``control``, so a table can be rewritten in the idle page and
switched in with one write. A row holds up to three copies, each with a valid bit, an
output flow and an egress port. A kept packet with no valid copy is counted off at
once and freed by a freeing walk.

Pacing
------

Pacing runs on ``time_now``, the slice's view of the engine's free-running pacing
count of ``clk`` cycles. The count is never loaded, so the current slot and every
stored departure time move steadily, and the wheel keeps its order through a
``time_sync`` pulse. A slot lasts 2\ :sup:`slot_shift` cycles, the current slot is
(``time_now`` >> ``slot_shift``) mod 256, and the horizon H is 256 slots, that is
256 << ``slot_shift`` cycles. All time differences below are taken modulo
2\ :sup:`32` as unsigned numbers.

For a copy of output flow *f* at pacing time *now*, the pacer reads the departure state
of *f* and computes the departure time *t*:

#. If the stored time is valid and lies at most H + spacing − 1 cycles ahead of *now*,
   *t* is the later of *now* + ``lead`` and the stored time.
#. Otherwise *t* is *now* + ``lead``.
#. If *t* lies H or more cycles ahead of *now*, the copy is dropped, counted in
   ``slot_drops`` and the stored state is left as it was.
#. Otherwise the copy takes the first free slot at or after slot(*t*) and before the
   current slot + 256. A taken slot so slips the copy to the next one. If no slot is
   free, the copy is dropped, counted and the state left as it was.
#. A placed copy writes back the state of *f* as valid with next departure *t* +
   spacing.

A copy of an output flow whose earlier copy lies between its read and its write-back
takes that copy's result by forwarding, so back-to-back copies keep their spacing.
Because a stored time is accepted up to one horizon plus one spacing ahead, and a copy
dropped beyond the horizon leaves it in place, the later packets of a burst never fall
back to *now* + ``lead`` and are never sent ahead of earlier ones.

Spare cycles of the departure memory scrub its rows. A valid row whose stored time lies
2\ :sup:`31` cycles or more ahead of *now*, counted modulo the wrap (in effect, a time
that has already passed, by up to half the 4.12 s wrap), is made invalid, so no stored
time can alias after the wrap. A passed time and an invalid row give the same departure. The merge state and
the departure state are swept to invalid after a core reset.

The ``lead`` must be less than H, or every copy without a usable stored time is dropped.
It should be at least one slot, so that a copy reaches the wheel before its slot has
passed. A copy whose slot has already passed when it reaches the wheel takes the current
slot, or the next slot once the release has taken the current one, and so leaves at most
one slot late.

The wheel holds one entry per slot (head cell, output flow and port), and 256 occupancy
flip-flops mark the slots in use, so the slot search and the release search are one
priority search each. The release takes the occupied slots from the last released slot
up to the current slot, in order, one copy per slot, and appends each copy to the
egress's list of released copies (Egress and header rewrite). The release search counts
a copy that is written into the wheel in the cycle of the search. A copy written into a
searched slot after the search, or placed from a start slot among the searched slots in the
cycle that applies the search, stops the release short of that slot, so the next search
finds it. No copy is therefore passed over, whatever the lead. The copy read from the
wheel waits, and the release stops, only while the egress cannot take it. That is the
case while the previous copy that joined a port's queue of waiting copies is not yet
written, which needs a descriptor cycle and a cell that the buffer keeps for it (two for
a port with no copies waiting), and in the cycle that appends a waiting copy to the list. A good copy is
therefore never dropped at release, and a copy for a busy port never stops the release
of copies for the other ports.

The current slot is counted as due from its first cycle, and a copy is placed at most
255 slots beyond the next slot to be released, so the release never reaches a copy
before its slot comes. Once the release has taken the current slot, a copy may so go up
to the current slot + 256. The release searches the due slots in rounds of three
cycles, so with slots of one or two cycles it lags a few slots behind the current slot.
The last slots before the current slot + 256 are then the next turn of due slots that
the release has still to pass.

A copy whose departure may lie in the last 16 slots of the horizon can need such a slot,
as its slot(*t*) or by slipping past taken slots, and the bound of 255 slots beyond the
next slot to be released moves while the copy passes through the pacer. Such a copy
takes slot(*t*) at once if that slot is vacant. If slot(*t*) lies beyond the bound, the
copy also needs one of two deferral entries, which hides the slot from the release until
the release has passed it. Otherwise the copy waits in the placement stage, with the
copies behind it, until the release has taken the slot that was current when the copy
entered that stage and has read the wheel entry of the last copy it found. The copy then
takes the first free slot like any other copy, with a search that reaches the next turn
of that slot, and it never slips past a slot that still holds a copy of this turn, which
a later copy of its flow could take once it is released. A copy waits only while the
release lags by fewer than 16 slots. With a longer lag, which comes from a release that
finds many due copies or waits for free cells, the copy searches only up to the
bound, and a copy whose slot(*t*) lies beyond it is dropped and counted in
``slot_drops``.

The departure memory and the wheel are single-port, and each copy costs two accesses of
each, so the pacer takes one copy every two cycles. That is twice what the egress can
send with packets of four words or more. A copy whose departure may lie in the last 16
slots of the horizon stops the pacer's issue for up to two more cycles, and for as long
as it waits.

Egress and header rewrite
-------------------------

Released copies wait in one list of 32 entries in release order, each holding the
copy's port, head cell and output flow. The egress takes the oldest entry whose port is
not busy in ``egr_port_busy``, and the later entries move up behind it. The entries of a
busy port are passed over and keep their order, so a copy for a busy port never holds up
copies for the others. A single queue whose head waits for its port would hold each port
near 62% of the word rate under random traffic, below the 75% of the line rate.

Each port keeps one entry of the list in reserve. A port that holds no entry always has
room, and a port that holds entries has room while the entries held, counting one for
every port that holds none and one for a queue read under way, number fewer than 31.
The room of a port is registered from the counts after the cycle's append and start,
and the one entry more is kept because a release and a queue read can both be let in
by the same room. One busy port can so take up to 24 entries, and the list never stops
the copies for the other ports.

A released copy is appended to the list when its port has room and no copies of its port
wait. Otherwise it joins its port's queue of waiting copies, a linked list of records in
buffer cells (Buffer and cell life). Each queue ends in an empty tail cell, so a join is
one descriptor write: the copy and the link to a newly taken cell go into the tail cell,
and the new cell becomes the tail. A port's head cell, tail cell and valid bit are
flip-flops, and a port with no copies waiting holds no cell. When a port with waiting
copies has room, its head record is read and appended to the list two cycles later, and
its cell returns to the free vector, with the tail cell when the queue is then empty.
Ports with waiting copies and room are read in turn, one queue access at a time, and a
join goes ahead of a read. The copies for one port therefore reach the list, and leave,
in release order however long the port stays busy.

The choice rests on the ``egr_port_busy`` of nine cycles before the copy's first word
is presented. A copy waiting for a busy port therefore leaves 9 cycles after the bit
falls, and a bit that rises in the last eight cycles before a copy's first word does not
stop it. A port held by the slice's own packet is not busy in its view, so the slice
sends packets to that port back to back. The slice sends one copy at a time, so while its
own copy waits at a port whose ``egr_tready`` is low, its copies for the other ports wait
too.

The output stream leaves from an output register with one skid word behind it, so
``egr_tready`` reaches only that register's control and its two clock gates. The control
bits of the output register (``egr_tlast``, ``egr_tdest``, ``egr_tkeep`` and bits 10 and
6:0 of ``egr_tuser``) are reset to 0. Bits 9:7 of ``egr_tuser`` are not part of that
register and carry ``slice_id`` at all times.

For each copy the egress reads header tables A and B by output flow, walks the cells
with the next link read ahead and sends the copy on its output with ``egr_tdest`` giving
the port. The next copy starts in the cycle that reads the last word of the one before,
because that word needs no descriptor read. A copy of n words queued behind another
therefore takes n + 1 cycles of the egress, and at least three. A copy that finds the
egress idle starts from the list with no wait of its own, so a copy alone in an idle
slice presents its first word 18 cycles after the first cycle whose ``time_now`` lies in
its slot. At ``slot_shift`` 0 and 1 it can leave up to two cycles later. At the engine's
port the figure is 21 plus the slice position, counted from the engine's pacing count,
since a slice receives the pacing count through the station pipeline. It grows by one
when the port's grant rests on another slice and by one for each bus register between
the slice and the port (none for a port within two pitches, one for 3 or 4, two for 5 or
6, three for 7). The engine bench's run ``latency`` holds every such copy to that cycle.
The egress rewrites the destination MAC address, the IPv4 destination address and header
checksum, the UDP destination port and checksum and the RTP SSRC, at the byte positions
given in *HMR engine interface*, section Header rewrite. Every other byte passes
unchanged.

A bad packet's copies are counted off at release and not sent. A copy released before
its packet ends bad is sent, with the error flag in ``egr_tuser`` on its last word.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Instance
     - Module
     - Job
   * - ``u_crossbar``
     - ``hmr_crossbar``
     - eight slice streams to eight egress ports, round robin per port, grant held to ``tlast``, registered port-busy view of each slice
   * - ``u_station0`` to ``u_station7``
     - ``hmr_station``
     - the slice's egress register, the port's output register, bus pipeline, time and reset pipeline registers of one slice position
   * - ``u_time_base``
     - ``hmr_time_base``
     - pacing count and media time offset
   * - ``u_ring_root``
     - ``hmr_ring_root``
     - ring input register, node 8 with the top's registers
   * - ``u_reset_sync_core``
     - ``hmr_reset_sync``
     - three-stage synchronizer of ``rst_n``
   * - ``u_reset_sync_ring``
     - ``hmr_reset_sync``
     - three-stage synchronizer of ``ring_rst_n``

The crossbar is eight broadcast buses of about 160 bits along the band, so any cut
across the band carries about 1,300 wires. A station stands at every slice pitch and a
bus register at most every two pitches, about 300 um or 240 ps of wire at SS. The ready
signal returns through registered stations, each of which then holds a second word.
Registers beyond these are added only where placed timing needs them. A bus register
takes its ready only from the stations of the ports it feeds, which stand within two
pitches (five for a slice's own register, two for a bus register). Each station keeps its grant one-hot, so the round robin
choice and the ready to the buses are a few gates from the grant register.

Each station reports whether its port is held by a packet and which slice holds it.
The busy bits and the owners pass from station to station along the band, and each
station registers for its slice the busy bits of the ports held by other slices. A
port's grant stays with the last slice while no other slice asks, so a slice with one
port of its own sends at the full word rate less the gap between its copies. The
control bits of the port output registers are reset to 0.

The time base counts ``clk`` cycles from core reset in a 32-bit pacing count, which
wraps every 4.12 s. A ``time_sync`` pulse sets the media time offset to ``time_load``
minus the pacing count, and the media time is the pacing count plus the offset. The
pacing count itself is never loaded. Each slice receives the pacing count through the
station pipeline and paces on its own view only.

Clocks and resets
=================

``clk`` and ``ring_clk`` are asynchronous, and each has its own reset. The engine
synchronizes ``rst_n`` to ``clk`` and ``ring_rst_n`` to ``ring_clk`` in three stages of
plain flip-flops, because the kit's scan flip-flops have no asynchronous reset, and
pipelines the synchronous resets to the slices through the stations. The slices
therefore leave reset a few cycles apart. Only control state is reset. Memories keep
their contents, and datapath registers have no reset.

In mode ``shift`` the port ``clk`` carries ``scan_clk`` and the port ``ring_clk``
carries ``scan_ring_clk``, both at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - core alone (``rst_n``)
     - ``red_tready``, ``blu_tready`` and ``egr_tvalid`` are low, and a copy being sent is cut without ``tlast``. Ring requests to the node are answered ERROR, while the ring goes on passing words. Registers, counters, the free vector, the occupancy flops, the queues, the pacing count and the media time offset take their reset values.
     - The merge state and the departure state are swept to invalid (128 rows) while ``tready`` stays low, and ``tready`` rises 131 cycles after the reset ends at the slice. Each ingress then discards words up to and including the next ``tlast``, which may come in the first cycle, because the MAC may be in mid-packet. The other path's copy covers that packet.
   * - ring alone (``ring_rst_n``)
     - The ring side of every node is held. No word is taken or passed, and ``ring_out_valid`` is low. A held request is dropped without an answer, and a write that had reached the core side may or may not have taken effect. Traffic goes on.
     - Words for other nodes pass from the first cycle. Requests to a node are answered ERROR until its ring side has seen the core side idle, and normally after that. Traffic is not disturbed.

Either domain's reset, synchronized into the other, clears both sides of the ring
crossing, so no stale request completes and a short core reset is never missed. No port
accepts a transfer while the logic behind it is in reset. A ring request held during
the sweep after a core reset waits and is answered DONE when served.

Floorplan and clocking
======================

The figures in this section are the plan for the first full pass. Layout results do
not exist yet, and the outline is revised from the first synthesis as described in
Sizes and margins.

Strip
-----

The engine is a strip of about 1,260 um by 190 um (about 6.6 to 1) between the MAC
cluster to the north and the traffic manager to the south. The eight slices stand in a
row along the north edge with channels of at most 12 um between them, each below its
own input pins. A band of about 55 um along the south edge holds the stations, the
crossbar buses on M2 to M6 and the egress pins, each port's station above its pins. The
time base, the ring root and the reset synchronizers stand at the band's west end. The
width is 8 x 146 um of slices and 7 x 12 um of channels, 1,252 um, with the core
margins, and the height is one slice and the band with the core margins.

The band's height is set by the crossbar. A 55 um band has 1,527 M2, 1,145 M4 and 859
M6 horizontal tracks. About 2,200 of them can carry long buses once the cells' pin
access on M2 and the power straps on M6 are taken out, against about 1,300 wires of the
crossbar. The band is tight but routable.

================  ==============================================================================
Engine edge       Pins
================  ==============================================================================
north             ``red_*`` and ``blu_*`` of each slice straight above it, in slice order,
                  ``clk`` in the channel between slices 3 and 4, ``slice_scan_in``
south             ``egr_*`` in port order below each port's station, ``slice_scan_out``
west              ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``time_sync``,
                  ``scan_en``, ``scan_in``, ``scan_ring_in``
east              ``ring_out_*``, ``scan_out``, ``scan_ring_out``
================  ==============================================================================

Slice
-----

A slice is about 146 um wide and 128 um high, and data flows from north to south. The
middle row, 84 um high, holds the macros. The west column holds the replication list
with the merge register file above it, flush with the west core edge. The four banks
stand as two mirrored pairs, each pair's pin edges facing a channel of about 14 um,
because every fakeram pin is on one vertical edge on M4 and the inputs need room for
hold buffers. The east column holds the descriptors and the wheel, flush with the east
edge. The edge columns face the banks across channels of about 10 um. The row above,
about 20 um, holds the two ingress units and the merge logic, red to the west and blue
to the east. The row below, about 24 um, holds the departure state and header tables A
and B with the pacer and egress logic. Macros are placed in R0 or MY, never turned.

The middle row needs 16.72 um for the west column, 4 x 16.72 um for the banks, 8.93 um
for the east column, 2 x 14 um of bank channels and 2 x 10 um of edge channels, which
is 140.5 um. The slice width of 146 um leaves room for the core margins, and the logic
of the middle row sits in its channels.

================  ==============================================================================
Slice edge        Pins
================  ==============================================================================
north             ``red_*`` in the west half, ``blu_*`` in the east half, ``scan_in``,
                  ``scan_ring_in``
south             ``egr_*``, ``egr_port_busy``, ``clk`` at the centre, ``ring_clk``,
                  ``time_now``, ``slice_id``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
                  ``scan_out``, ``scan_ring_out``
west              ``ring_in_*``
east              ``ring_out_*``
================  ==============================================================================

Layers and power
----------------

Signals use M1 to M6 in a slice and M1 to M7 at the top. M8 and M9 carry only power.
A slice's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps that land on the slices' M6 pins and an M8/M9 mesh with its
supply pins on M9.

The static IR-drop limit of 3% per rail is shared between the levels, because their
drops add. The slice takes 1.5% from its M6 pins and the top 1.5% from its M9 pins.
Sign-off feeds each M9 pin along its whole length, as it feeds a block. The chip's bumps,
planned at one point every 50 um along each M9 strap, and the drop along the straps
between them are not part of the top's share. ``make bump-ir`` measures the top's drop
with its supplies fed at those points instead. The
first split gave the slice 2.0%, since its current is the densest of the engine (each
bank draws 4 mW in about 1,400 um\ :sup:`2`). It moved to 1.5% each once the slice read
0.66% and the top's figure was found to include the run of current along the slices'
own M6 pins. The macro power is taken as 4 mW per 256x128 bank and 2 mW per other
macro, 30 mW per slice and 240 mW for the engine (estimates).

Clock
-----

``clk`` enters at the north edge in the channel between slices 3 and 4, runs down that
channel to the band and spreads east and west along it, with a tap under the middle of
each slice's south edge. The trunk is about 725 um of double-width M6 and M7 with strong
buffers. The macros' clock pins join the register tree after clock tree synthesis.

Insertion delay is measured as sign-off times it at SS, behind the clock port's
driving cell (about 25 ps) and with the 5% late derate. It must satisfy

   (25 ps + trunk + slice tree) x 1.05 ≤ 595 ps

The trunk is given 235 ps and the slice tree 260 ps, so the sum is (25 + 235 + 260) x
1.05 = 546 ps and 49 ps remain.

Skew over every register of the engine is within 100 ps. It is split as follows.

==========================================  ========
Part                                        Budget
==========================================  ========
registers inside one slice                  50 ps
clock pins of the eight slices              15 ps
band registers against the slices' mean     25 ps
==========================================  ========

The parts add to 90 ps in the worst case, which leaves 10 ps. Insertion and skew are
measured flat at SS by the project's own script.

``ring_clk`` enters on the west edge and has its own tree along the band to each slice,
with insertion within 1.0 ns and skew within 200 ps.

At the top, hold is repaired with 25 ps more margin on every path that starts or ends
at a slice pin, because the slices' Liberty views read hold about 23 ps better than
flat timing. The flat hold check at FF runs on every top layout. The slices' views are
written one corner per session, from constraints without a driving cell on the clock.

Port budgets
------------

Budgets are external delays in mode ``func``, counted from the mean clock arrival at
the registers. An interface's figure applies to both directions unless the table splits
it. The engine's figures are the requirements'. The slice's are the project's, each
derived from the engine's figure and what the top places between the engine pin or
station and the slice pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Interface
     - Engine
     - Slice
     - Derivation of the slice's figure
   * - ``red_*``, ``blu_*`` inputs
     - 385 ps
     - 485 ps
     - The engine's 385 ps plus 100 ps. On the closing engine layout the slices' registers led the top's mean clock arrival by 44.6 ps, and the top put 43.1 ps between the north pin and the slice pin: the port wire (3.4 ps), the input buffer (15.0 ps) and a hold buffer (24.6 ps at SS) for the slice pins' hold margin. The first figure, 425 ps, allowed 40 ps for all of it, and the engine missed setup by 3.1 ps on ``red_tvalid[5]``.
   * - ``red_tready``, ``blu_tready``
     - 385 ps
     - 425 ps
     - The engine's 385 ps plus 40 ps for the top's output buffer and the short wire to the north pin. The clock offset above helps outputs.
   * - ``egr_*``, ``egr_port_busy``
     - 430 ps
     - 200 ps
     - The slice talks to a station register in the band, not to the engine's pins. The station's clock-to-output or setup, about 150 um of buffered wire and 25 ps of band-to-slice clock offset take 200 ps.
   * - ``time_sync`` at the engine, and ``time_now``, ``rst_n`` and ``slice_id`` at the slice
     - 530 ps
     - 200 ps
     - ``time_sync`` reaches only the time base. The slice's inputs from the band come from station registers and take the egress figure.
   * - ``ring_*``, and ``ring_rst_n`` at the slice
     - 2.0 ns
     - 2.1 ns
     - The engine's 2.0 ns plus 100 ps of wire between a slice and its neighbour or the band across a channel of at most 12 um.
   * - every port, mode ``shift``
     - 4.0 ns
     - 4.2 ns
     - The engine's 4.0 ns, 40% of the 10 ns shift period, plus the 200 ps of a station, as in mode ``func``.

Scan and clock gating
=====================

The design is full scan with the kit's SDFH flip-flops, which have only a QN output,
so chains invert. A chain holds at most 450 flip-flops against the limit of 500, to
keep room for repair. The ``clk`` and ``ring_clk`` domains have separate chains. A
slice has ``SCAN_CHAINS`` chains in ``clk`` (first value 16) and one in ``ring_clk``,
and the top has ``TOP_SCAN_CHAINS`` (first value 24, now 30) and one in ``ring_clk``.
The counts are declared as port widths. The top went to 30 chains when its chains
reached 448 flip-flops, so each now holds about 393. Chains are
stitched by location after the first global placement, and no chain ends on the first
stage of a synchronizer. ``scan_en`` gets a buffer tree along the band.

Clock gates are instantiated in the RTL where a register group is wider than 16 bits
and holds for many cycles: skid entries, cell-write registers, header capture and ring
registers. Each gate's SE pin is driven by ``scan_en``, so every gated register shifts
in mode ``shift``.

Sizes and margins
=================

Throughput
----------

A slice stores one word of kept packets per cycle and sends one word per cycle. In the
sustained workload each path offers a word every cycle and red and blue carry the same
packets with a skew shorter than a packet. Kept words then arrive at about one per cycle
and standby words at about one per cycle, which makes two bank writes to different
banks and one bank read per cycle. The workload must show at least 950 kept words
stored and 950 words sent per 1,000 cycles, and each path accepted at no less than
0.75 words per cycle. Each egress port of the engine must carry at least 950 words per
1,000 cycles when fed.

Skid depth
----------

``SKID_DEPTH`` is the sizing parameter of the slice. Because ``tready`` is registered,
a path learns that its skid buffer is full one cycle late, and one more word arrives.
Depth 2 is therefore the least that keeps full rate, with one entry for the word being
written and one for the word in flight. At that depth a word that waits one cycle while
the next one follows closes ``tready`` for a cycle, and a MAC at line rate cannot make
the cycle up, because its gaps are already the shortest it sends.

A packet's first two words are therefore written from cycle 1 whatever the loop does with
their header, and the bank rules (Buffer and cell life) keep the later words in step with
the egress read and the other path's words. The word that completes a packet's cell, which
waits for the decision, is followed by the packet's gap. A write waits for the egress read
only while its skid buffer has room for the wait or more than one copy waits in the egress
list, and it waits for the other path only where a stream starts again after a stall.
Deeper buffers absorb these waits.

Each path must be accepted at 0.75 words per cycle, with ``tready`` never low while it
offers a word, at every depth from 2 to 8 when both paths carry the same packets of 54
to 64 bytes, blue 0 to 7 cycles behind red, each path offering a packet after gaps of 2,
1, 1, 2, 1, 1 and so on cycles. An entry holds 146 bits, because only the fields that
the buffer stores are kept, and one depth step adds about 410 cells.

The figures are those of the slice bench's workload run in the simulator, in words per
1,000 cycles, the mean and the range over seeds 1 to 5.

=====  ====================  ====================
Depth  Kept words stored     Words sent
=====  ====================  ====================
2      993 (993 to 994)      977 (976 to 977)
3      993 (992 to 994)      977 (976 to 977)
4      994 (992 to 994)      977 (976 to 977)
=====  ====================  ====================

Every depth from 2 reaches the goal of 950 with a margin of more than 20, so the depth sets the
slice's area and not its throughput. ``SKID_DEPTH`` is 3, one under the depth that the
requirements plan. At depth 4 the finished slice holds 7,250 um\ :sup:`2` of cells, and at
53% utilization its die would be 148.122 um by 152.280 um (22,556 um\ :sup:`2`), over its
goal of 22,500, with the engine at 280,907 um\ :sup:`2`, over its 280,000. At depth 3 the
slice laid out at commit 105c097 holds 7,418 um\ :sup:`2` of cells (55.9%) on the 148.122 um
by 150.660 um die.

Buffer
------

256 cells of four 16-byte words hold 16 KiB. A full-size frame of 1,518 bytes takes 95
words, which is 24 cells, so the reset value of ``admit_cells`` (32) admits a full-size
frame with 8 cells to spare. A kept word waits at least ``lead`` cycles, so with the
reset value of 400 and one kept word per cycle about 100 cells hold packets awaiting
their first departure. With four-word packets of one copy each, about 100 more are kept
for those copies' records. The rest covers standby copies and paced copies queued
behind their spacing. One-word packets sent at the egress's rate of a copy every three
cycles hold about 130 cells at that lead and keep as many for their copies, so part of
such traffic is refused.

Utilization
-----------

Utilization is the standard-cell area, tap cells included and fill and decap left out,
divided by the core area less the macros' area. The final slice is at 56% (55.9% at commit
105c097). The width is fixed by the macro row at 145.962 um of core, so the floorplan sets
the height from the netlist's cell area and the scan flip-flops' extra area, scaled by the
growth from synthesis to the finished layout, over 0.56, plus the macros' 8,411
um\ :sup:`2`.

The growth is measured. The slice laid out at commit 4269e5a finished with 7,452
um\ :sup:`2` of cells and taps, from 6,512 um\ :sup:`2` of netlist and scan area at the
floorplan, a factor of 1.14. Sized at 53%, that slice took a die of 148.122 um by 154.170
um (22,836 um\ :sup:`2`) and the engine 283,314 um\ :sup:`2`, both over their goals. At
56% the core is 145.962 um by 148.500 um and the die 148.122 um by 150.660 um (22,316
um\ :sup:`2`). The die must stay between 22,050 and 22,500 um\ :sup:`2`.

Cell counts
-----------

The slice was planned at about 26,000 cells. At the first synthesis it came to 37,569
cells with a skid depth of 4 and 36,752 with a depth of 2, with 7,752 flip-flops in 20
chains (19 in the ``clk`` domain, one in ``ring_clk``). Most of the difference is the
flip-flop state that the buffer keeps per cell (free cells, the two standby vectors,
descriptor-written, tail, bad and freeing flags, copy counts), which keeps the memory
ports free for data. The planned size of the slice is therefore 37,600 cells at the depth in use. The top's
own logic came to 34,572 cells with 11,437 flip-flops, in 26 chains. These counts are
recorded in the run record of the first synthesis. The top later went to 30 chains
(see Scan).

Timing risks
============

#. The merge loop, with the register file read (about 240 ps with derate, an
   estimate from the typical-only model), forwarding multiplexer, 16-bit compare,
   32-bit shift, bit set and setup. The loop logic is placed beside the register file.
#. The slot search and the release search over 256 occupancy bits, and the free-cell
   search, each in one cycle.
#. The bank write and read multiplexers across the bank channels, and the bank read
   into the header rewrite.
#. The crossbar buses and the time fanout along the band, and hold at the slice
   boundaries.
#. The port paths, with 385 ps of 960 ps taken outside on red and blue, 430 ps on
   egress and 530 ps on ``time_sync``.

Long paths are mended in the RTL before the first full pass. Each flow stage reports
WNS, TNS and failing endpoints for one path group per unit.

RTL freeze
==========

The RTL was frozen at commit 7ef80d9, the RTL of the slice and the engine that were
routed and signed off in the first full pass and in version 1.0. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, and its commit cites
that reason. The repairs after version 1.0 changed it so, up to the RTL of commit
626d276.
