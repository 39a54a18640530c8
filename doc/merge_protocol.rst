Merge protocol model check
==========================

The merge keeps the first good copy of each packet from the red and blue paths, using a per-flow sequence window, second merge requests, standby copies and the buffer's copy counts. These rules were model-checked with two Murphi models before the merge RTL was written. The models are in ``formal/`` and are run with rumur. The rules in the section "Rules fixed by the models" are part of the merge's specification, and the RTL must implement them as written there.

Running the models
------------------

``make model`` compiles and runs both models (the targets are in ``formal/model.mk``). It runs outside CI. Each model is translated by rumur, compiled with ``cc -std=c11 -O2 -mcx16`` and run on two threads. A run fails on a property violation, an assertion, a deadlock, or when it reaches the five-minute limit. The log and any error trace are written to ``build/model/NAME.log``.

A model has to stay within five minutes. If one grows past that, it must be cut down, and this document must say what was left out.

Message model
-------------

``formal/merge_messages.m`` holds one flow that arrives on both paths. The merge state has the same fields as the merge register file (valid, next expected sequence, window, out-of-window count). It also holds each path's open copy and pending second request, the standby records, the cells with their descriptors, the copy counts indexed by head cell, the wheel, one egress walk and the freeing walk. Every step is one message:

* a header, which carries the first word, and the last word with or without the error flag
* a lost copy
* a second merge request (clear or commit)
* the release of a copy, which is either sent or, for a bad packet, counted off
* a copy dropped for want of a slot
* one descriptor read by the egress or by the freeing walk

A message that the current state does not allow stops the check with an assertion. Examples are a second standby on one path, a cell freed twice, a descriptor read on another chain, and a count record opened on a head cell that is still in use. The source sends three packets in one of three scenarios: in order (0, 1, 2), a jump far ahead (0, 5, 6), and a jump that looks too old (0, 9, 10), which leads to a restart. A copy can be lost, can end with the error flag, or can be cut. In the in-order scenario a header can also be corrupted, with its sequence moved 6 ahead and the error flag set at its end. Faults of the environment are lost copies, error flags, corrupted headers and slot drops, and a run has at most two of them. The paths are skewed by less than one packet, so a path starts packet *i* + 1 only after the other path has started or lost packet *i*.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - model
     - design
   * - flows
     - 1
     - 128
   * - sequence modulus
     - 16
     - 65,536
   * - window
     - 4
     - 32
   * - cells (one word each)
     - 3
     - 256 of four words
   * - words per packet
     - 1 or 2
     - 1 or more
   * - copies per packet
     - 2
     - up to 3
   * - admission threshold (``admit_cells``)
     - 1
     - 32
   * - ``restart_limit``
     - 2
     - 8
   * - packets per scenario
     - 3
     - unbounded
   * - environment faults per run
     - 2
     - unbounded

The model checks the following:

* every sequence is delivered at most once on each output
* when traffic ends, every packet for which a good copy arrived and was not refused, cut or too old has been delivered on every output, except an output whose copy was dropped for want of a slot
* in the in-order and far-ahead scenarios, no good copy is judged too old (a corrupted header on one path never causes good packets to be dropped)
* a cell is allocated only from the free cells, freed only by its own chain, and every used cell belongs to an open packet or to the walk that frees it
* the free count always equals the number of free cells, and when traffic ends every cell is free
* no deadlock: every state either moves on or is the end of traffic with everything freed

The model leaves out the following:

* flows other than the one modelled, and any sharing of the buffer between flows
* the payload, tkeep, the header rewrite and the pacer's timing
* the wheel's slot order (a copy leaves the wheel at any time, and the copies of one packet leave in output order)
* the egress's list of released copies
* more than one egress walk at a time
* slot drops of output 0 (only the last output's copy can be dropped for want of a slot, which is enough for every count-off order)
* the skew of two or more packets that SMPTE ST 2022-7 permits (see case M7)
* resets, the sweep and ring writes to the merge state

Pipeline model
--------------

``formal/merge_pipeline.m`` follows the merge loop cycle by cycle. The loop contains the merge register file, with one read and one write port, the read data register, two pipeline stages and the one forwarding register (the flow and new state of the last write). A request is read at the end of its first cycle. In its second cycle the loop computes its update from the forwarding register when the flows match, and from the read data otherwise. The update is written at the end of that cycle, so the read of the next request in the same edge returns the old row. The arbiter serves the red and blue headers round robin, except that a header waits while the other path holds one of its flow that was captured earlier, then the second merge requests of the two paths in turns, then a ring access. Headers of one flow can come back to back on either path, and a kept copy can end at once and queue its clear or commit. Every request is also applied in order to a sequential reference table.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - model
     - design
   * - flows
     - 2
     - 128
   * - sequence modulus
     - 4
     - 65,536
   * - window
     - 1
     - 32
   * - headers per run
     - 3
     - unbounded
   * - ring accesses per run
     - 1 (read, or write of a valid or invalid row)
     - unbounded

The model checks that the state used by every request, ring reads included, equals the reference state. So every decision equals the decision of the sequential reference, and no update is lost. It also checks that the register file always equals the reference, so a ring write is never overwritten by a stale write-back. A copy of the model with the forwarding register disabled failed after 3,751 states, which shows that the check works.

The model leaves out the replication read, the departure state and wheel stages of the header path, the sweep after reset, and the decision's comparison with the other path's open copy (the message model covers that comparison).

Rules fixed by the models
-------------------------

These rules complete or correct the merge rules of the specification, and the RTL implements them:

1. Bit 0 of the window is the sequence at next − 1. The first keep of a flow, a commit and a restart therefore set the window to 1, not 0, and a keep at distance *d* ahead shifts the window by *d* + 1 and then sets bit 0. Under the previous formula, which set bit *d*, the other path's copy of the kept sequence was kept again (cases M1 and M2).
2. A keep that moves the flow outside its current window is provisional. This covers the first packet of an invalid flow, a sequence at least 32 ahead, and the restart at ``restart_limit``. The register file is changed only by the commit, which is sent when the copy ends good. This means a corrupted first header cannot set the flow at a false sequence (case M8). A provisional restart leaves the out-of-window count where it is, so the next out-of-window packet restarts again if the restarted copy ends bad.
3. A commit applies its sequence to the current state. If the sequence is ahead, the window is shifted. If it is within the window behind, its bit is set. If it is too old, the flow restarts only when the out-of-window count is still at the limit, and otherwise nothing changes. A commit therefore never moves next backwards (case M6).
4. A header is first compared with the other path's open kept copy and with that path's pending second request, and only then with the register file. A match with an open kept copy makes the header a duplicate, which is stored as a standby when it is admitted. A match with a pending commit makes it a duplicate. A match with a pending clear makes the header a keep that replaces the clear, and the pending clear is withdrawn (case M3). If the replacing copy is later refused, cut or ends bad, it sends its own clear.
5. Each path has at most one pending second request. A path's next header waits until that path's own request has been written.
6. Each path has at most one standby. A standby that ends bad is freed at once. When the kept copy ends bad and a standby exists, no clear is sent and the standby is placed. A standby that is still arriving becomes the kept copy and keeps the provisional flag. For a standby that is already complete, the kept copy's path sends the commit if the keep was provisional.
7. A copy that starts its walk as the last copy frees the cells as it reads them only if the packet's tail was written before the walk started. Otherwise the packet is freed by the freeing walk after the count reaches zero. This is because the writer still links new cells from the tail of a packet that is still arriving (case M4).
8. The copy count flops of a packet are released when its freeing walk or its freeing copy starts, and the walk keeps the head and its position in its own registers. The walk frees the head cell first, and that cell can be taken as the head of a new packet while the walk is still running (case M5).

Restart and skew: the restart rule is safe only while the paths' skew is under one packet. With a skew of two packets and a jump that looks too old, the lagging path's copy of a packet that was already delivered restarts the flow and is delivered again (case M7). ``restart_limit`` does not remove this, so the skew that the merge accepts across a restart has to be stated in the specification.

Counterexamples for the testbench
---------------------------------

The window figures below are those of the design. Every case starts with the flow swept to invalid and has one output copy per packet, unless the case says otherwise. The expected result is the same in every case: each sequence is delivered at most once, every good sequence is delivered, and ``free_cells`` returns to 256 when the slice is idle.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - case
     - events
     - previous rule broken
   * - M1
     - Red sends sequence 100, which ends good. Blue then sends sequence 100, which ends good.
     - the first keep left the window at 0, so the blue copy was kept again
   * - M2
     - Red and blue send 100, then both lose 101. Red sends 102 (distance 1), then blue sends 102, then both send 103.
     - the shift set bit *d*, which marked 101 and not 102, so the blue copy of 102 was kept again
   * - M3
     - Red sends 100. Red sends 140 (40 ahead), which ends good. Blue's header of 140 arrives in the cycle after red's last word, before the commit is written, with red's and blue's headers of other flows keeping the merge loop busy.
     - without the comparison with a pending commit, blue's 140 was kept a second time
   * - M4
     - Packet of 20 cells with two copies and a lead shorter than the packet. Copy 1 is dropped for want of a slot (fill the wheel from other flows). Copy 0 is released while the packet is still arriving, and cells run short, so new packets take freed cells.
     - the last copy freed the head while the writer was still linking cells
   * - M5
     - Packet of 3 cells ends with the error flag, and both of its copies are counted off at release. ``free_cells`` is just above ``admit_cells``, and a header on the other path arrives while the freeing walk is between cells.
     - the head cell was reused while its count record was still open
   * - M6
     - The flow is invalid. Red and blue send 100 (blue's copy is a standby) and red's commit of 100 is held. Both paths lose 101 to 140. Blue sends 141, which is a first keep because the flow is still invalid, and its commit is written before red's.
     - a commit that restarted the flow on a too-old sequence moved next back to 101, and red's copy of 141 was kept again
   * - M7
     - The flow is invalid and ``restart_limit`` is 2. The source sends 1000, then J = 1000 + 2^15 + 8, then J + 1. Red loses 1000 and sends J and J + 1. Blue, two packets behind, sends 1000 and then J.
     - the restart at blue's copy of J kept J a second time (an open point, see above)
   * - M8
     - Red's first packet of the flow has its sequence corrupted to 30,000 and ends with the error flag. Blue's copy of 5 and the packets after it are good.
     - a first keep that was not provisional set the flow at 30,000, and the following good packets were dropped as too old
   * - M9
     - Red's copy of 100 is kept and, while it arrives, blue's copy of 100 is judged a duplicate. Red's copy is then cut for want of cells (or refused at admission, or ends with the error flag). This is the case for the standby.
     - without the standby, the packet was lost although blue's copy was good

Cases M1 to M4, M7 and M9 were found as traces by copies of the message model that kept the previous rule. M5 was found by the message model in its first run. M6 was found after rule 2 was introduced, when two first keeps of different sequences committed in the wrong order. The merge arbitration holds a commit for a few cycles only, so the testbench cannot reach M6 at the design's timing, and the model keeps the rule because it has no timing. M8 was seen in the trace of M9, where a corrupted first header set the flow and the following good copies were too old, and the too-old assertion was added for it. The traces are 5 to 33 messages long, and the cases above give them in the design's figures.

Last run
--------

.. code-block:: sh

   make -f formal/model.mk model

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``merge_messages``
     - 12,636,239
     - 48,896,203
     - 158 s
     - no error found
   * - ``merge_pipeline``
     - 720,809
     - 1,644,133
     - 3 s
     - no error found

The message model takes 158 s of its 300 s limit on two threads of a shared machine. Two earlier configurations were cut down. With every output's copy allowed to be dropped for want of a slot, the model did not finish in 300 s, so only the last output's copy can be dropped. A fourth scenario repeated the in-order scenario from sequence 15 to check wrap-around and ran for 222 s. It was removed because the model is modulo 16 throughout, so the scenarios already cross the wrap.
