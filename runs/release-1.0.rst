Release 1.0: clean-checkout sign-off of 0f49fc4
===============================================

Commit 0f49fc4 was cloned into a fresh checkout whose ``build/`` was an empty folder, and
``make -j3 signoff`` ran there from 05:39 UTC on 2026-12-23. The make target rebuilt the
technology set-up, both levels from synthesis to GDS and their hand-off views, then ran
``signoff run --release -j 14`` whole on the slice and on the engine in turn, then the own
checks on the routed layouts (``make checks-routed``). The pending list is empty, so the
release bars apply: an open item would fail the run.

Rebuild
-------

The set-up, synthesis, layout and views of both levels took 13 minutes (05:39 to 05:52).
The rebuilt files are byte for byte those of the build folder that the runs of record
read (MD5, first eight digits):

.. code-block:: text

   a5be095f  build/hmr_slice/pnr/final.def
   028e9204  build/hmr_engine/pnr/final.def
   50d2de09  build/hmr_slice/final.gds
   c3e242cf  build/hmr_engine/final.gds

Slice
-----

``signoff run signoff/hmr_slice.toml -j 14 --release`` ended in 2,111 s:

.. code-block:: text

   SIGNOFF PASS hmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of its 94 figures in ``report.json``, 93 are equal to those of the slice's whole run at
117b9b0 and one differs, the bench's simulation time (4.34 s against 4.14 s). Every check's
item texts are equal but for their paths and times, apart from ``record``: the run of
record wrote ``runs/signoff.csv`` and so compared nothing, and this run compared its 17
recorded figures and passed. The mutants drew the same two survivors and the same control
survivor as before.

Engine
------

``signoff run signoff/hmr_engine.toml -j 14 --release`` ended in 16,118 s (4 h 29 min), on
the slice's report of the run above:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hmr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Of its 91 figures, 90 are equal to those of the engine's whole run at 673e890 and one
differs, the bench's simulation time (46.4 s against 40.1 s): setup +25.3 ps at SS, hold
+15.3 ps at FF, IR 1.153%, 681.85 mW, die 278,497 um2, mutants 90% and 100% in control,
345,997 cells in all levels. Every check's item texts are equal but for paths and times,
apart from ``record``, which compared 16 figures and passed. The functional audit ran from
about 08:11 to 09:30 and the shift audit from 09:30 to about 10:40, one after the
other, and the routing check ended last.

Own checks
----------

``make checks-routed``, the last step of ``make signoff``, passed on the rebuilt layouts
(layout, scan of both levels, four-state reset of both levels, flat timing with setup
+28.3 ps, hold +8.8 ps, +32.0 ps at the slice pins, clk insertion 549.0 ps and skew
49.4 ps, SLVT share, clock report 244.3 ps and 24.8 ps), and ``make`` ended with status 0
after 19,210 s in all. In the same checkout ``make margin-table``, ``make header-path``
(597 first copies without contention), ``make held-request`` and ``make ir-sum`` (1.720%
VDD, 1.830% VSS against 3%) passed. ``make rc-table`` was not run there; its layouts are
byte for byte those of its record, where it fails its delay bound.

So the clean checkout reproduced every figure of the README's table that comes from the
whole runs and the own checks, and nothing needed correcting in the README.
