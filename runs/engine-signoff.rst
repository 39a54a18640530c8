Sign-off of the engine
======================

The engine was run whole through ``signoff run signoff/hmr_engine.toml -j 4 --record`` on
its third route, built by ``make gds-engine`` from the RTL of commit 7ef80d9 on the slice's
hand-off of the same commit, with the configuration of commit 6a2fef8. The eight slices
stand as hardened blocks with the routed slice's LEF, GDS and Liberty at SS, TT and FF,
each written in a session of its own.

Layout
------

The third route repeats the second round's scripts on the final netlists. The route stage
ended with -1.2 ps of hold in the ring root, which the ECO stage repairs and is gated on,
so the route stage now reports such hold and leaves it to the ECO. The ECO changed 6,191
cells and routed 11,470 nets again.

=============================  ===================  ======================
figure (flow, extracted)       value                limit
=============================  ===================  ======================
setup slack, SS                +28.3 ps             >= 0
hold slack, FF                 +12.2 ps             >= 0
slice clock pins, latest       257.3 ps             273 ps
band from slices' registers    67.1 ps              25 ps (missed)
``ring_clk`` insertion         866.7 ps             1,000 ps
cells                          91,230
overflow, router violations    0, 0                 0
=============================  ===================  ======================

The own checks on the finished layouts of both levels (``make checks-routed``) pass: the
31 chains of the top and the 20 of the slice flush, flat timing reads +21.9 ps of setup at
SS and +12.2 ps of hold at FF with 553.1 ps of ``clk`` insertion and 97.5 ps of skew, and
SLVT cells are 4.8% of the top.

Sign-off
--------

.. code-block:: text

   PASS  size         2 of 2 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  rtl          6 of 6 items passed, 659 s
   PASS  bench        14 of 14 items passed, 727 s
   PASS  coverage     4 of 4 items passed, 763 s
   PASS  gatesim      20 of 20 items passed, 1021 s
   PASS  crossings    7 of 7 items passed, 1119 s
   PASS  placement    4 of 4 items passed, 1145 s
   OPEN  mutants      1 of 2 items passed, 1850 s
           fail all: 80 % (at least 85), 24 of 30 caught
   PASS  grid         7 of 7 items passed, 1904 s
   PASS  power        4 of 4 items passed, 3644 s
           note: each hmr_slice counts with the 81.55 mW of its own run
   PASS  lvs          7 of 7 items passed, 3932 s
   PASS  macros       7 of 7 items passed, 4850 s
   PASS  parasitics   3 of 3 items passed, 5315 s
   PASS  electrical   13 of 13 items passed, 5315 s
   PASS  slack        36 of 36 items passed, 5319 s
   PASS  corners      11 of 11 items passed, 5319 s

Sign-off's timer reads +43.4 ps of setup at SS, on the clock-gate enable of station 2's
port register from ``egr_tready[2]``, and +12.2 ps of hold at FF. Mutants stand in the open
items. When this record was written the run had been going for 90 minutes, and its
IR-drop, DRC, clocks, routing, SDC, constrained, exceptions and level checks had not
reported. The level check will find the slice's run open, since the slice's own mutants
and one gate-level start are open items.

