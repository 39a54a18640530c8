First route of the slice
========================

.. image:: slice-first-route.png
   :width: 400

The slice was taken from its placed database through the clock tree, global and detailed routing, the ECO stage and
fill with ``make final-slice``. The netlist was the one synthesized from the RTL of the day, with 45,283 cells after
placement. Each stage ran on four threads with setup timed at SS and hold at FF in one session. The finish stage
stopped on one rule violation (below), so the GDS was streamed from its ``final.def`` by hand with
``flow/slice/gds.py``, and sign-off was run on that layout with ``--only slack,electrical,clocks,placement,routing``.

Results
-------

Setup and hold are the worst over all path groups. Every stage reports them per group, and
``slice-first-route-stages.txt`` holds the ECO's groups with the other stages' totals.

==============  ============  ============  ===========  ===========  ======  ============
Stage           Setup WNS ps  Setup TNS ps  Hold WNS ps  Utilization  Cells   Routing
==============  ============  ============  ===========  ===========  ======  ============
Placement       -49.9         -346.2        not timed    0.516        45,283
Clock tree      4.2           0.0           10.0         0.529        46,076
Global route    18.7          0.0           10.2         0.540        47,741  no overflow
Detailed route  18.2                        8.0                               0 violations
ECO             18.2          0.0           9.3          0.543        48,429  0 violations
Finish          not reached                                                   1 violation
==============  ============  ============  ===========  ===========  ======  ============

The detailed-route row is the routed layout extracted before any ECO repair. Global route foretold its setup WNS within
0.5 ps and the clock tree stage within 14 ps, both inside the 25 ps that the stage margins allow. Extraction found hold
2 ps worse than the global-route estimate, and the ECO repaired it.

The netlist was synthesized again from changed RTL during the work, and the same stages ran on it unchanged in a
development folder. Placement then met its floor with 26.9 ps, the tree stage read 11.2 ps, global route 31.7 ps,
the extracted route 32.5 ps and the ECO 33.9 ps of setup WNS, with 12.4 ps of hold, and the finish stage stopped on
the same violation.

On the extracted ECO layout at SS, ``clk`` reaches its 7,527 registers between 219.1 and 242.7 ps (23.6 ps of spread)
and its 12 memory clock pins between 220.5 and 239.7 ps. The slowest register clock edge is 40.4 ps at SS.
``ring_clk`` reaches its 237 registers between 246.4 and 249.5 ps. ``clk`` is within the plan's 260 ps of insertion
and 50 ps of skew, and ``ring_clk`` well within its 1.0 ns and 200 ps.

Sign-off
--------

On the layout above, placement, routing, electrical, clocks and all 36 slack items (setup and hold, both modes,
three corners) passed. Sign-off read a setup WNS of 24.3 ps at SS and a hold WNS of 9.5 ps at FF in the functional
mode, where the ECO stage had read 18.2 and 9.3 ps. It gave 232 ps of clock latency, 21.9 ps of skew and a slowest
clock pin edge of 27.4 ps at TT. The clock check alone took 43 minutes. The lines are in ``slice-first-route-signoff.txt``. An earlier layout,
from the previous netlist and before the port buffers, had passed the same checks but electrical, which failed on 22
ports that met logic or a scan flop with no buffer between (``egr_tready``, ``ring_in_valid`` and the 20 ``scan_out``
bits).

Causes and fixes
----------------

The memories' clock pins were first hung on the leaf net of the nearest register. Each memory clock pin loads 25 fF,
about seventy flop clock pins, so those leaves slowed to a 96.5 ps edge at SS. Each memory now gets a copy of that
leaf's buffer, fed from the same net, and the slowest edge fell to 50.2 ps with the memories 10 ps behind the
registers' mean.

The ECO first reported a routed hold WNS of -30.4 ps. Extraction results reach the timer only through a SPEF, so
that figure and the repair had come from placement estimates. Read back with its SPEF, the same layout had a hold WNS
of 9.3 ps. Every stage that extracts now writes the SPEF and reads it back.

Sign-off times the shift mode with one tester clock on both clock ports, where the flow's functional constraints
drop hold on every crossing. The ring tree was 100 ps earlier than the register tree, and 225 endpoints from the ring
side failed hold at FF by up to 83 ps. The ring tree is now delayed by clock buffers at its root until it meets the
register tree's mean arrival, which left 39 endpoints and -24.2 ps. The flow also keeps the hold checks on crossings,
so that hold repair covers them, and shift-mode hold then read 12.9 ps. Hold repair at global route added 1,608
buffers on this layout.

Global routing was judged against its adjusted capacity. With reserves from 0.25 down to 0.05, between 290 and one
gcell edges stayed over it, each with free tracks, and at the smaller reserves all of them lay at a bank's pin edge.
The detailed router closed every layout in under a minute, so the reserve is now zero.

Filler placement found no filler for the LVT and SLVT rows, so the fill list names all three threshold flavours.

Signal ports that still meet logic or a flop after the ECO's repairs get a buffer before the ECO's reroute. On this
layout 25 ports got one.

=======================================  =================================  ================================
Check                                    Before                             After
=======================================  =================================  ================================
Slowest register clock edge, SS          96.5 ps                            50.2 ps
Hold WNS of one ECO layout               -30.4 ps (estimates)               9.3 ps (extracted)
Shift-mode hold, FF                      -83.0 ps, 225 endpoints            12.9 ps, 0 endpoints
Global route, gcell edges over capacity  290 (reserve 0.25), 10 (0.05)      0 (reserve 0)
Ports on logic at sign-off               22                                 0
=======================================  =================================  ================================

The first four rows come from development runs on the previous netlist. The shift-mode figures were read in a
separate session with the shift-mode constraints and the extracted layout.

Open items
----------

The finish stage fails, so ``final.odb`` and the views of the routed slice are not written by make. Its rule check
finds one M4 spacing violation between VDD and VSS where the wheel and the descriptors abut in the east column. The
two 42 um macros fill the 84 um middle row exactly, and their supply bars stand 48 nm apart. The floorplan must leave
at least one row between them. Sign-off's routing check leaves supply-to-supply spacing to DRC, and the memories have
no GDS for the DRC deck to read.

Placement missed its floor of -48 ps by 1.9 ps in the buffer group on this netlist, and the run went on with
``FLOW_TIMING_GATE=0``. The later stages met their floors.

Utilization rose from 0.516 after placement to 0.543 after the ECO, over the planned 0.53, mostly from about 3,200
hold buffers. The floorplan's growth factor of 1.10 does not cover them.

Not run: the whole sign-off, DRC and LVS of the GDS, and the views of the routed slice through make. The view script
ran by hand only at TT on a development layout.
