Sign-off of the slice
=====================

The slice was run whole through ``signoff run signoff/hmr_slice.toml`` on its routed
layout three times in the first full pass, each on four cores and in 48 to 50 minutes.
Every layout was built by ``make handoff`` from synthesis to GDS and views in about four
minutes.

==========  =================  ===========================================================
RTL         layout             result
==========  =================  ===========================================================
8c2e290     ECO +27.5 ps SS    24 checks pass; equiv, rtl, mutants and the bench fail
f71a1b5     ECO +25.7 ps SS    26 checks pass; the bench's pacing count fails, with
                               coverage, gatesim and mutants behind it
7ef80d9     ECO +35.0 ps SS    the run of record, below
==========  =================  ===========================================================

Causes and fixes
----------------

The first run failed ``equiv`` on every register, because the scan flip-flops are swapped
in and stitched in the layout and the configuration did not say so: both levels now list
their scan ports under ``[[inserted]]``, held at ``scan_en`` 0, and the check passes. Its
``rtl`` and ``mutants`` checks could not read the RTL, since the slice's design file
lacked the skid register that the egress had begun to use.

The second run's ``rtl`` check still found 112 registers different in the merge and its
fan-out, while the equivalence tool proved the netlist equal to the RTL. The four one-bit
flag arrays of the merge contexts were declared as two-dimensional unpacked arrays, whose
bits the sign-off reading names in the opposite order from synthesis, so context *k* was
compared with context 3 - *k*. Packed per path, the flags are named alike in both readings,
and the check passes. The bench's pacing run counted three copies for each kept packet of
the run, where 68 packets of the earlier phase have one copy; its count was corrected.

The last RTL change before the run of record drops a standby that is freed in the cycle
in which the kept copy's end request enters the decision stage. A probe of the errors run
at other seeds showed the freed standby placed a second time.

Run of record
-------------

Commit 7ef80d9 for the RTL and the layout, with the configuration of commit 940b39c, by
``signoff run signoff/hmr_slice.toml -j 4 --record`` in 51 minutes. Its figures are the
slice's rows of ``runs/signoff.csv``. 26 checks pass, and two fail:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 581 s
   PASS  slack        36 of 36 items passed, 632 s
   PASS  routing      6 of 6 items passed, 953 s
   PASS  coverage     4 of 4 items passed, 1812 s
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  gatesim      14 of 16 items passed, 2591 s
           fail synth/test=pacing: fails from seed3: BENCH FAIL pacing: slice not idle after
           40000 cycles: 5 copies due, 0 and 0 packets waiting on red and blue (cycle 63116)
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  mutants      1 of 2 items passed, 3044 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL hmr_slice (not signed off): 26 passed; failed: mutants, gatesim

=============================  ===================  ======================
figure                         value                limit
=============================  ===================  ======================
setup slack, SS                +42.5 ps             >= 0
hold slack, FF                 +12.3 ps             >= 0
clock latency, latest          234 ps               260 ps
clock skew                     20.4 ps              50 ps
static IR drop                 0.66% (4.6 mV)       2.0%
power at the workload          81.6 mW              (65.2 mW in memories)
DRC markers beyond stock       0 (45 windows)       0
synthesis cells                38,989
=============================  ===================  ======================

Both failures are listed in ``signoff/pending``. The gate-level run fails from one start of
four, which reseeds the bench's stimulus. The RTL bench fails at the same cycle with that
seed from a zero initial state, so the layout and the reset are not at fault. In that
phase flow 15 sends two of its three copies to one port behind a cut-through 1,280-byte
packet, the release falls 255 slots behind, and the pacer drops and counts five copies as
the pacing rules give, while the reference model expects them sent. With the two pending
rows the slice's verdict is open, which leaves the engine's level check open too.

Not run or not judged: antenna rules (the kit has none), DRC beyond the tool's sampled
windows, and the memories' timing and power beyond their typical views.

Closing run
-----------

The slice was rebuilt on the 53% outline (*HMR engine specification*, Utilization) with the
layer values fitted to its fifth route in the placement, tree and global-route stages, the
route, ECO and finish stages written once for both levels, and a last setup repair after the
ECO's port buffers (commit 1ceb292 and the flow of commit d90f0c3). It finished at 51,437
cells, 53.04% utilization and +29.4 ps of setup at SS by the flow. ``signoff run
signoff/hmr_slice.toml -j 6 --record`` on that layout took 49 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 344 s
   PASS  gatesim      16 of 16 items passed, 2183 s
   PASS  power        4 of 4 items passed, 2292 s
   PASS  ir           2 of 2 items passed, 2491 s
   PASS  drc          3 of 3 items passed, 2497 s
           note: the deck ran on 48 of the die's 240 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2654 s
   PASS  sdc          21 of 21 items passed, 2943 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =======================================  ======================
figure                         value                                    limit
=============================  =======================================  ======================
setup slack, SS                +34.6 ps                                 >= 0
hold slack, FF                 +12.1 ps                                 >= 0
clock slew, TT                 29.3 ps                                  60 ps
port skew, clk, SS             8.8 ps                                   48 ps
static IR drop                 0.72% VDD (5.05 mV), 0.61% VSS           1.5%
power at the workload          81.47 mW (65.16 mW in memories)
die                            148.122 x 150.390 um, 22,276 um2         22,050 to 22,500 um2
mutants                        28 of 30, control 19 of 20               85%, 70%
=============================  =======================================  ======================

The figures are the slice's rows of ``runs/signoff.csv``. DRC ran on 48 of the 240 windows
that the sign-off command draws; the rest of the die was not checked by the deck.

Rerun at the closing commit
---------------------------

The slice was rebuilt from a clean build folder at commit 1069759 (``make handoff`` at four
threads) and finished with the same figures as the closing run above: 51,437 cells, 53.04%
utilization and +29.4 ps of setup at SS by the flow. ``signoff run signoff/hmr_slice.toml
-j 6 --record`` on that layout took 20 minutes 24 seconds, with the bench of the own checks
``header-path`` and ``held-request`` in place:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 623 s
   PASS  gatesim      16 of 16 items passed, 777 s
   PASS  mutants      2 of 2 items passed, 887 s
   PASS  sdc          21 of 21 items passed, 1218 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same 15 figures to ``runs/signoff.csv`` as the closing run (setup +34.6 ps at
SS, hold +12.1 ps at FF, 81.474 mW, die 22,276 um2). The layout picture of this run is
``slice-closing.png``.

North input budget at 485 ps
----------------------------

The engine's closing layout missed setup by 3.1 ps on ``red_tvalid[5]`` into ``u_slice5``
(*engine-signoff*, The setup miss). The slices' registers lead the top's mean clock arrival
by 44.6 ps there, and the top puts 43.1 ps of port wire, input buffer and slice-pin hold
buffer ahead of the slice pin, so the top needs 87.7 ps beyond the engine's 385 ps where the
slice's 425 ps budget allowed 40 ps. At commit dfcceb2 the slice's north inputs take 485 ps
(the engine's budget plus 100 ps), and its outputs keep 425 ps. The slice was synthesized
and laid out again from the frozen RTL on the same floorplan.

On the routed slice, the worst setup slack from each north input port at SS (flow timer,
extracted wires):

==============  ==================  ==================
Port            425 ps (1069759)    485 ps (dfcceb2)
==============  ==================  ==================
``red_tvalid``  +38.6 ps            +30.9 ps
``blu_tvalid``  +38.1 ps            +38.9 ps
``blu_tdata``   +202.8 ps           +72.7 ps
==============  ==================  ==================

At the same budget the view therefore asks about 52 ps less of the top on ``red_tvalid``.
The input logic became faster rather than the slice slower elsewhere:

==========================  ===============  ===============
Figure                      1069759          dfcceb2
==========================  ===============  ===============
cells, flow                 51,437           51,763
utilization, finished       53.04%           53.27%
setup at SS, flow           +29.4 ps         +25.7 ps
setup at SS, sign-off       +34.6 ps         +26.6 ps
hold at FF, sign-off        +12.1 ps         +12.2 ps
static drop VSS, sign-off   0.61%            0.68% (4.74 mV)
power, sign-off             81.47 mW         81.92 mW
==========================  ===============  ===============

``signoff run signoff/hmr_slice.toml -j 6 --record`` at dfcceb2 took 47 minutes, with the
engine's layout running beside it at four threads. The constraint audit set that time
(2,836 s, against 1,218 s on an idle machine at 1069759):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 514 s
   PASS  ir           2 of 2 items passed, 1600 s
   PASS  mutants      2 of 2 items passed, 1840 s
   PASS  sdc          21 of 21 items passed, 2836 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


Whole run at 117b9b0
--------------------

The GDS stream wrote the time of writing into its library and cell headers, so the
rebuild of the slice at commit ae3bce6 gave the same DEF (checksum ``f23cb4e4``) but a new
GDS checksum, and the slice's whole run of dfcceb2 no longer named the GDS that the engine
merges. Commit 117b9b0 streams without dates: two streams of the same DEF gave the same
bytes (``4c65b83b``). ``signoff run signoff/hmr_slice.toml -j 6 --record`` then ran whole
on that GDS, with the engine's layout rebuilding beside it for its first ten minutes and
two bench compiles after that, in 41 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 805 s
   PASS  ir           2 of 2 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1509 s
   PASS  mutants      2 of 2 items passed, 1652 s
   PASS  sdc          21 of 21 items passed, 2465 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of dfcceb2 (setup +26.6 ps at SS, hold +12.2 ps at FF, 0.68% static
drop on ``VSS``, 81.92 mW, 22,276 um2), and ``runs/signoff.csv`` was rewritten with the
same values. The mutants drew the same three survivors as before (the descriptor write
turn, the merge sweep term of the ingress enable, and bit 2 of the departure sweep's row).
