First synthesis of both levels
==============================

Both levels were synthesized at 0.960 ns on the SS libraries (RVT, LVT and SLVT) with the
memories' typical views, by ``make synth-slice synth-engine``. The slice was synthesized
at ``SKID_DEPTH`` 4 (RTL of commit d2b0538) and again at 2, to set the depth as the plan
asks. The engine was synthesized with the slice as a black box.

Cell counts
-----------

==================  ===========  ===========  =========
Slice unit          depth 4      depth 2      registers
==================  ===========  ===========  =========
``u_buffer``        14,991       14,702       2,552
``u_egress``        7,347        7,366        1,970
``u_pacer``         6,902        6,988        1,180
``u_merge``         2,348        2,319        623
``u_regs``          1,346        1,355        314
``u_ring_node``     977          979          312
``u_ingress_red``   705          398          349 (depth 2)
``u_ingress_blue``  704          396          349 (depth 2)
``u_replicate``     283          282          101
slice glue          1,966        1,967        2
slice total         37,569       36,752       7,752 (depth 2)
==================  ===========  ===========  =========

The slice is 41% above the plan's 26,000 cells at either depth. Most of the excess is the
flip-flop state that the buffer keeps per cell (free cells, the two standby vectors,
descriptor-written, tail, bad and freeing flags, copy counts), which the fixes of the
design review (R3, R6, S1 to S3) put into flip-flops so that no memory port is spent on
it. The depth moves the count by about 410 cells a step, so no depth brings the slice
near 26,000. Depth 2 was taken as the nearest, and the planned size in the
specification was corrected to the measured count. It is under the locked bar of
52,000. The benches later showed that depth 2 holds the workload's store figure at 945 to
947 words per 1,000 cycles, under its goal of 950, so the depth went back to 4, where the
workload stores 972 and sends 959.

The engine's own logic came to 34,572 cells, 11,653 of them registers, against the
plan's estimate of 18,000 to 24,000 (R15). The crossbar and its stations take 31,490:
every bus stage holds a second word because the ready signal is registered, and the
top's flops have only an inverted output in the scan library, so about 5,800 inverters
keep the registers' polarity. The count is under the locked bar of 36,000. With 11,437
flops the top needs 26 chains of at most 440 flops.

Timing at synthesis
-------------------

The synthesis tool's own layout estimate met 0.960 ns by 4 ps on the slice and 18 ps on
the engine. Its raw report, with ideal clocks and unbuffered wide nets, is pessimistic:

.. code-block:: text

   group               wns_ps     tns_ps  failing     ends
   u_buffer             -36.4     -533.4       36     3744
   u_egress             -90.9    -8979.8      147     2262
   u_merge              -37.2     -682.4       45      783
   u_pacer              -72.4     -415.9       16     1357
   u_ring_node          -92.2     -140.0        2      312

The slice netlist was proved equal to its RTL (``make eq-slice``, exit 0 in 18 s).

Not run: timing with a clock tree; the engine's paths across slice pins, which need
the slice's views.
