========================
HMR engine interface
========================

The engine ``hmr_engine`` receives red and blue packet streams from the MAC cluster on
its north edge, sends paced copies to the traffic manager on its south edge and is
configured through a 32-bit register ring that runs along it. Each of its eight slices
(``hmr_slice``) has the same interfaces for one red/blue pair and one output stream. The
clocks, resets, port budgets and internal behaviour are given in *HMR engine
specification*.

Every port of the ``clk`` domain is sampled and driven on the rising edge of ``clk``.
Buses of the engine are packed by slice or by port, slice or port 0 in the low bits
(``red_tdata[1023:0]``, slice *s* in bits 128\ *s* + 127 to 128\ *s*).

Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.960 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 4.000 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, synchronous, active low
   * - ``red_tdata``, ``blu_tdata``
     - in
     - 128
     - ``clk``
     - packet data, byte 0 in bits 7:0 and first on the wire
   * - ``red_tkeep``, ``blu_tkeep``
     - in
     - 16
     - ``clk``
     - byte enables
   * - ``red_tuser``, ``blu_tuser``
     - in
     - 24
     - ``clk``
     - sequence, flow and error fields (see Stream rules)
   * - ``red_tlast``, ``blu_tlast``
     - in
     - 1
     - ``clk``
     - last word of a packet
   * - ``red_tvalid``, ``blu_tvalid``
     - in
     - 1
     - ``clk``
     - word valid
   * - ``red_tready``, ``blu_tready``
     - out
     - 1
     - ``clk``
     - word accepted, registered
   * - ``egr_tdata``
     - out
     - 128
     - ``clk``
     - packet data of a copy
   * - ``egr_tkeep``
     - out
     - 16
     - ``clk``
     - byte enables
   * - ``egr_tuser``
     - out
     - 11
     - ``clk``
     - error, source slice and output flow (see Stream rules)
   * - ``egr_tdest``
     - out
     - 3
     - ``clk``
     - egress port of the copy, held for the whole packet
   * - ``egr_tlast``, ``egr_tvalid``
     - out
     - 1
     - ``clk``
     - last word, word valid
   * - ``egr_tready``
     - in
     - 1
     - ``clk``
     - word accepted by the station
   * - ``egr_port_busy``
     - in
     - 8
     - ``clk``
     - bit *p* set while egress port *p* is granted to a packet of another slice, registered
   * - ``time_now``
     - in
     - 32
     - ``clk``
     - pacing time in ``clk`` cycles, this slice's pipelined view
   * - ``slice_id``
     - in
     - 3
     - ``clk``
     - slice number, tied by the top
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - ring word from the previous node
   * - ``ring_in_valid``, ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - word valid, head word of a message
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - ring word to the next node
   * - ``ring_out_valid``, ``ring_out_first``
     - out
     - 1
     - ``ring_clk``
     - word valid, head word of a message
   * - ``scan_en``
     - in
     - 1
     - any
     - scan enable, also the SE pin of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - ``clk``
     - scan chains of the ``clk`` domain
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1
     - ``ring_clk``
     - scan chain of the ``ring_clk`` domain

The scan outputs are driven low until the chains are stitched.

Engine ports
============

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 12 34

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.960 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, synchronized inside, low for at least two ``clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 4.000 ns
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low, synchronized inside, low for at least two ``ring_clk``
       cycles
   * - ``red_tdata``, ``blu_tdata``
     - in
     - 1024
     - ``clk``
     - 128 bits per slice
   * - ``red_tkeep``, ``blu_tkeep``
     - in
     - 128
     - ``clk``
     - 16 bits per slice
   * - ``red_tuser``, ``blu_tuser``
     - in
     - 192
     - ``clk``
     - 24 bits per slice
   * - ``red_tlast``, ``red_tvalid``, ``blu_tlast``, ``blu_tvalid``
     - in
     - 8
     - ``clk``
     - one bit per slice
   * - ``red_tready``, ``blu_tready``
     - out
     - 8
     - ``clk``
     - one bit per slice
   * - ``egr_tdata``
     - out
     - 1024
     - ``clk``
     - 128 bits per egress port
   * - ``egr_tkeep``
     - out
     - 128
     - ``clk``
     - 16 bits per port
   * - ``egr_tuser``
     - out
     - 88
     - ``clk``
     - 11 bits per port, as the slice's ``egr_tuser``
   * - ``egr_tlast``, ``egr_tvalid``
     - out
     - 8
     - ``clk``
     - one bit per port
   * - ``egr_tready``
     - in
     - 8
     - ``clk``
     - one bit per port
   * - ``time_sync``
     - in
     - 1
     - ``clk``
     - loads the media time offset (see Top registers)
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_first``
     - in
     - 32, 1, 1
     - ``ring_clk``
     - ring input to the ring root
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_first``
     - out
     - 32, 1, 1
     - ``ring_clk``
     - ring output from slice 7
   * - ``scan_en``
     - in
     - 1
     - any
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_CHAINS``
     - ``clk``
     - the top's own chains
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1
     - ``ring_clk``
     - the top's own ``ring_clk`` chain
   * - ``slice_scan_in``, ``slice_scan_out``
     - in, out
     - 8 x ``SCAN_CHAINS``
     - ``clk``
     - slice *s* in bits *s* x ``SCAN_CHAINS`` upwards
   * - ``slice_scan_ring_in``, ``slice_scan_ring_out``
     - in, out
     - 8
     - ``ring_clk``
     - one ``ring_clk`` chain per slice

In mode ``shift`` the ports ``clk`` and ``ring_clk`` carry the 10 ns shift clocks.

Stream rules
============

The red, blue and egress streams are AXI4-Stream. A word is transferred in a cycle in
which ``tvalid`` and ``tready`` are both high, and ``tvalid`` never depends on
``tready``. A packet is one or more words, and its last word has ``tlast`` set. Real
packets are at least four words (a 54-byte header), but shorter packets are handled by
the same rules.

``tkeep`` is all ones on every word but the last, and on the last word its set bits
are contiguous from byte 0. Byte *b* of a packet is in word *b* / 16, bits
8(*b* mod 16) + 7 to 8(*b* mod 16). Only the last word's ``tkeep`` is stored, so every
other word of a copy leaves with ``tkeep`` all ones.

.. list-table:: Input ``tuser`` (red and blue)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Word
     - Field
   * - 15:0
     - first
     - RTP sequence number
   * - 22:16
     - first
     - input flow index
   * - 23
     - last
     - error, the packet is bad
   * - all others
     - any
     - ignored

A one-word packet carries all three fields in its one word.

.. list-table:: Output ``egr_tuser``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 10
     - error, set only on the last word of a copy whose packet is bad
   * - 9:7
     - source slice (``slice_id``)
   * - 6:0
     - output flow

Bits 9:0 of ``egr_tuser`` and ``egr_tdest`` are held for the whole packet. At the engine
the crossbar carries them unchanged to the port that ``egr_tdest`` names.

Header rewrite
==============

The egress rewrites the following fields of every copy from header tables A and B,
read at the copy's output flow. Frames are taken as Ethernet without a VLAN tag,
carrying IPv4 with a 20-byte header, UDP and RTP. Every other byte passes unchanged.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Bytes
     - Field
     - New value
   * - 0 to 5
     - destination MAC address
     - A[47:0], byte 0 = A[47:40]
   * - 24 to 25
     - IPv4 header checksum
     - updated for the new destination address
   * - 30 to 33
     - IPv4 destination address
     - B[31:0], byte 30 = B[31:24]
   * - 36 to 37
     - UDP destination port
     - A[63:48], byte 36 = A[63:56]
   * - 40 to 41
     - UDP checksum
     - 0
   * - 50 to 53
     - RTP SSRC
     - B[63:32], byte 50 = B[63:56]

Multi-byte fields are in network order. The checksum is updated incrementally as in
RFC 1624, HC' = ~(~HC + ~m + m'), where the sum is a 16-bit one's complement sum over
~HC, the two 16-bit halves of the old address complemented (~m) and the two halves of
the new address (m'). A field that ends beyond the packet's last byte is left alone, and
the checksum is updated only when the destination address is rewritten.

Register ring
=============

The ring is a 32-bit daisy chain in ``ring_clk``. In the engine a word enters at
``ring_in_*``, passes the ring root (node 8) and slices 0 to 7 in order, and leaves at
``ring_out_*``. A slice's node number is its ``slice_id``.

Messages
--------

Every message is exactly two consecutive valid words, a head word with
``ring_*_first`` set followed by a data word with it clear. Idle words have
``ring_*_valid`` low, and their data and ``ring_*_first`` are ignored. A ring reset must not cut a message.

.. list-table:: Head word
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Values
   * - 31:30
     - kind
     - 0 read request, 1 write request, 2 response, 3 reserved (passed on unchanged)
   * - 29:26
     - node
     - 0 to 7 slice, 8 ring root, 9 to 15 no node (passed through, never answered)
   * - 25:24
     - status
     - 0 DONE, 1 BUSY, 2 ERROR in responses, 0 in requests
   * - 23:16
     - tag
     - chosen by the master, echoed in the response
   * - 15:0
     - address
     - word address in the node's map

The data word holds the write data of a write request and the read data of a response
to a read. It is 0 in read requests and in every other response.

Latency and answers
-------------------

Every node, the ring root included, delays every word it passes by exactly 2 ``ring_clk``
cycles, so a word crosses the engine in 18 cycles. A node passes responses, reserved
words and requests for other nodes unchanged.

A node holds one request at a time. It takes a request addressed to it off the ring,
leaving two idle words in its place, when it holds none. It answers later with a
response of the same node, tag and address, put into the next two consecutive idle
words at its output. The request is held until the response has left.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Given when
   * - DONE
     - The request was performed. A read's response carries the data. Every request
       that a node holds ends with DONE, unless a core reset reaches the node before
       the core side has answered it.
   * - BUSY
     - The request arrived while the node held another one. It is turned in place into
       a response (kind 2, status 1, same node, tag and address, data 0) and has no
       effect. The master retries.
   * - ERROR
     - The node's core domain is in reset, or its ring side has not yet seen the core
       side idle after a reset of either domain, which takes up to 5 ``ring_clk`` cycles
       after a core reset ends at the node and up to 4 after a ring reset ends there.
       The request is turned in place into a response with status 2 and data 0 and has
       no effect. A request that the node holds when a core reset reaches it, before the
       core side has answered, is also answered ERROR, and if it is a write it may or
       may not have taken effect.

A held request completes within 40 ``ring_clk`` cycles from the arrival of its head word
to the departure of its response, provided the ring offers idle word pairs. Requests to
one node whose head words are at least 32 ``ring_clk`` cycles apart never see BUSY,
except while a table access waits for the sweep that follows a core reset.

Table rows
----------

Tables have 64-bit rows, and row *r* of a table at base *B* occupies addresses
*B* + 2\ *r* and *B* + 2\ *r* + 1. Each node has a read staging register and a write
staging register of 32 bits on its ring side.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Access
     - Effect
   * - read *B* + 2\ *r*
     - Reads the row, returns bits 31:0 and keeps bits 63:32 in the read staging register.
   * - read *B* + 2\ *r* + 1
     - Returns the read staging register, from whichever row was last read at its even
       address. No table is accessed.
   * - write *B* + 2\ *r* + 1
     - Stores the data in the write staging register as bits 63:32. No table is accessed.
   * - write *B* + 2\ *r*
     - Writes the whole row, the write staging register as bits 63:32 and the data as
       bits 31:0.

A row is so written at once, and a row read is a consistent snapshot. The staging
registers are not reset, so after a ring reset the odd half must be written again
before the even half. Reads of addresses that name no register or table row return 0
with DONE, and writes to them are ignored with DONE. Writes to read-only registers are
ignored with DONE, and register bits beyond a field read as 0.

Slice registers
===============

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``id``
     - RO
     - 0x484D0001
     - block identifier and version
   * - 0x0001
     - ``control``
     - RW
     - 0
     - bit 0, the replication page in use
   * - 0x0002
     - ``slot_shift``
     - RW
     - 6
     - bits 3:0, a slot lasts 2\ :sup:`slot_shift` cycles
   * - 0x0003
     - ``lead``
     - RW
     - 400
     - bits 19:0, cycles from arrival to the earliest departure
   * - 0x0004
     - ``admit_cells``
     - RW
     - 32
     - bits 8:0, free cells, less the copies counted for records, needed to admit a copy
       at its header; 31 or more keeps a cell for every waiting copy's record
   * - 0x0005
     - ``restart_limit``
     - RW
     - 8
     - bits 7:0, consecutive out-of-window packets that restart a flow, 0 for never
   * - 0x0008
     - ``kept_packets``
     - RO
     - 0
     - copies kept and admitted, provisional keeps and restarts included
   * - 0x0009
     - ``duplicate_packets``
     - RO
     - 0
     - copies judged duplicate or out of window, standby copies included
   * - 0x000A
     - ``standby_placed``
     - RO
     - 0
     - standby copies placed after their kept copy ended bad or was cut
   * - 0x000B
     - ``slot_drops``
     - RO
     - 0
     - output copies dropped beyond the horizon or for want of a free slot
   * - 0x000C
     - ``refused_packets``
     - RO
     - 0
     - kept copies refused at admission or cut for want of cells
   * - 0x000D
     - ``bad_packets``
     - RO
     - 0
     - kept copies whose last word carried the error flag, cut copies excepted (they
       count in ``refused_packets`` only)
   * - 0x000E
     - ``free_cells``
     - RO
     - 256
     - free cell count
   * - 0x000F
     - ``sent_copies``
     - RO
     - 0
     - copies sent on the egress stream

The counters are 32 bits, wrap and are cleared only by a core reset. ``slot_shift``
should be changed only while the slice carries no traffic, because copies already in
the wheel keep the slots they were placed in.

Slice tables
============

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 14 28

   * - Base
     - Table
     - Rows
     - After core reset
     - Row index
   * - 0x1000
     - merge state
     - 128
     - swept to 0
     - input flow
   * - 0x2000
     - replication list
     - 256
     - kept
     - page x 128 + input flow
   * - 0x3000
     - departure state
     - 128
     - swept to 0
     - output flow
   * - 0x4000
     - header table A
     - 128
     - kept
     - output flow
   * - 0x5000
     - header table B
     - 128
     - kept
     - output flow

Contents are undefined at power-up for the tables that are not swept. Bits shown as 0
below must be written as 0.

.. list-table:: Merge state row
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - next expected sequence number
   * - 47:16
     - window, bit *i* set when sequence next − 1 − *i* has been taken (*i* = 0 to 31)
   * - 48
     - valid
   * - 56:49
     - consecutive out-of-window count
   * - 63:57
     - 0

.. list-table:: Replication list row, copy *k* = 0, 1, 2
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 11\ *k* + 10
     - valid
   * - 11\ *k* + 9 to 11\ *k* + 7
     - egress port
   * - 11\ *k* + 6 to 11\ *k*
     - output flow
   * - 63:33
     - 0

.. list-table:: Departure state row
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - next departure time, in pacing time
   * - 51:32
     - spacing in ``clk`` cycles
   * - 52
     - valid
   * - 63:53
     - 0

.. list-table:: Header table rows
   :header-rows: 1
   :widths: 15 15 70

   * - Table
     - Bits
     - Field
   * - A
     - 47:0
     - destination MAC address, bits 47:40 first on the wire
   * - A
     - 63:48
     - UDP destination port
   * - B
     - 31:0
     - IPv4 destination address
   * - B
     - 63:32
     - RTP SSRC

Top registers
=============

The ring root is node 8.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``id``
     - RO
     - 0x484D4501
     - block identifier and version
   * - 0x0001
     - ``time_load``
     - RW
     - 0
     - media time taken at the next ``time_sync`` pulse
   * - 0x0002
     - ``media_time``
     - RO
     -
     - pacing time plus ``time_offset``, sampled when the read is served
   * - 0x0003
     - ``time_offset``
     - RO
     - 0
     - ``time_load`` minus the pacing time at the last ``time_sync`` pulse

``time_sync`` is registered at the pin, and its rising edge loads ``time_offset`` one
cycle later, with the pacing time of the cycle in which the edge was seen. A level held
high loads it once. The pacing time counts ``clk`` cycles
from the end of the core reset, wraps at 2\ :sup:`32` and is never loaded.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - red and blue headers in one cycle
     - Round robin, the path not served last goes first and the other is judged in the
       next cycle. A path can therefore win contests in a row when the other sends
       single headers between them. Headers of one flow go in the order in which their
       first words arrived, and round robin decides only between two that arrived in the
       same cycle. A header that matches a packet still open on the other path goes
       first. If both carry one flow and sequence, the first is judged by the merge rules
       and the second is a duplicate, stored as a standby because the first is still
       arriving.
   * - two headers of one flow back to back, on one path or one on each
     - The second is judged on the state that the first left, by forwarding, exactly
       as if they were far apart.
   * - a header and a second merge request or a ring access in one cycle
     - The header goes first, then second requests, then ring accesses, except in the
       cycle after a header that met one, when the second request or else the ring
       access goes first. Second requests of the two paths take turns, the path not
       served last going first. A kept copy counts as being received until its second
       request has been taken, so a copy of it judged in between becomes a standby. A
       path's header waits while that path's own provisional keep is not committed, and,
       while that path holds a standby that is not yet placed, discarded or freed, if it
       is of the standby's flow or can become a standby itself. A header of the flow of a
       standby that the other path holds waits until the kept copy's second request has
       placed or discarded it.
   * - a bank read and one or two bank writes in one cycle
     - Writes to other banks proceed. The read wins its bank. When both paths want one
       bank they take turns, the path that waited last going first. A losing write
       waits one cycle in its skid buffer, and no word is lost or reordered.
   * - ring access and merge state
     - Served in the merge loop at the lowest priority. A read returns the row as left
       by every request judged before it, and a write holds for every request judged
       after it. A commit of a provisional keep later overwrites next, window and count.
   * - ring access and replication list
     - Header reads go first. A header whose read is issued before the write sees the
       old row and one issued after sees the new row. A page switch in ``control``
       holds for headers read after the write is done, and the order against a header
       read in the same cycle is free.
   * - ring access and departure state
     - A write waits while a copy of that row is between its read and its write-back,
       and while the scrub holds the row, so the next copy of that output flow uses the
       new row. A read is served in a free cycle, and for a row with a copy in flight it
       may return the row before or after the write-back (order free).
   * - ring access and header tables
     - The egress reads A and B once, when a copy starts, and its reads go first. A
       copy started before a write uses the old row. Because A and B are written by
       separate requests, a copy may start between them and use the new A with the
       old B. To avoid it, remove the output flow from the replication page in use
       while its rows are rewritten.
   * - two copies for one slot
     - The pacer takes one copy every two cycles, and the later copy finds the slot
       taken and slips to the next free one. Copies of one output flow back to back
       keep their spacing by forwarding.
   * - two slices for one egress port
     - The port-busy vector is registered, so both may start. The crossbar grants the
       port round robin and holds the grant to ``tlast``. The other slice holds its word
       with ``egr_tvalid`` high until the port is granted to it. A slice never sees its
       own packet's port as busy, and the grant stays with it while no other slice
       asks.
   * - a ring request while the node holds one
     - BUSY in place.
   * - ring write of a register used by the datapath
     - Holds for decisions taken after the write is done. The order against a decision
       in the same cycle is free.
   * - counter read while the counter steps
     - Returns the value before or after that cycle's step (order free).
   * - ``time_sync`` pulse and a ``time_load`` write or ``media_time`` read in one cycle
     - The pulse takes the old or the new ``time_load``, and the read returns media
       time with the old or the new offset (order free).

Requests around a reset
=======================

The slices leave reset a few cycles apart and after the top, because the resets are
pipelined through the stations. Each slice's ports follow its own reset. Counted in
cycles of its own clock from the first edge that samples the pin high, each reset ends at
the ring root 3 cycles later and at slice *s* 4 + *s* cycles later, and "the first cycle"
below counts from there. Ring words that reach the root before its reset ends are lost.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Request
     - During the reset
     - In the first cycle after it and later
   * - words on red or blue, core reset
     - Not accepted, ``tready`` low.
     - Not accepted until the sweep ends (``tready`` rises 131 cycles after the reset
       ends at the slice). The words accepted first are discarded up to and including
       the next ``tlast``.
   * - egress, core reset
     - ``egr_tvalid`` low. A copy being sent is cut without ``tlast``.
     - ``egr_tvalid`` stays low until a copy is due. At the slice, bits 9:7 of
       ``egr_tuser`` carry ``slice_id`` at all times, and ``egr_tlast``, ``egr_tdest``,
       ``egr_tkeep`` and the other bits of ``egr_tuser`` are 0 until the first word. At
       the engine, a port's ``egr_tlast``, ``egr_tuser`` and ``egr_tkeep`` are 0 until its
       first word.
   * - ``time_sync``, core reset
     - Ignored.
     - Loads the offset.
   * - ring request to the node, core reset
     - ERROR in place. Words for other nodes pass. A held request that the core side
       has not answered is answered ERROR, and a held write may or may not have taken
       effect.
     - ERROR until the ring side has seen the core side idle. A request held then waits
       for the sweep if it accesses the merge or departure state, and ends with DONE.
   * - any ring word, ring reset
     - Not taken and not passed, ``ring_out_valid`` low. A held request is dropped with
       no answer, and a write that had reached the core side may or may not have taken
       effect.
     - Words for other nodes pass. Requests to the node see ERROR until its ring side
       has seen the core side idle, then the usual answers.
   * - words on red, blue and egress, ring reset
     - Traffic goes on.
     - Traffic goes on.
