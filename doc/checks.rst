============
Own checks
============

These checks cover what the sign-off command does not measure: scan shift through every
chain, unknown control outputs after reset, the slice's header path and the ring nodes'
held requests inside the units, timing across both levels at once, the SLVT share, the
clock tree of each level, the wire estimates of the layout stages and their setup margins, and the static IR drop
of both levels together.
Each is a make target. A check passes only on
its own verdict line, and fails when a tool, a file or a report section is missing, when
a report line cannot be read, or when a run passes its time-out (``CHECK_TIMEOUT``,
600 s). Runs use three threads (``CHECK_THREADS``) and write under ``build/checks/``.
The simulator and router command lines are kept with the other tool settings in
``tools/``.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Target
     - What is run
     - Pass
   * - ``scan-slice``
     - The slice netlist is written from its database (``SCAN_DB``, default the placed
       one). Every chain is traced from its scan output back to its scan input through
       scan flip-flops, buffers and inverters, which gives its length and whether it
       inverts. A gate-level simulation with the kit's cell models and the project's
       memory and clock-gate models then holds ``scan_en`` high, shifts ``clk`` and
       ``ring_clk`` at 10 ns and flushes a pseudo-random pattern through all 20 chains
       for twice the longest chain plus 64 cycles.
     - Every chain runs from its own scan input to its own scan output, every scan
       flip-flop is on exactly one chain, no chain is longer than 500 flip-flops, and
       every bit leaves its chain unchanged (or inverted, as traced) and known.
   * - ``scan-engine``
     - The same trace and flush on the engine netlist written from its database
       (``SCAN_ENGINE_DB``, default the finished one), for the top's own chains in
       ``clk`` and ``ring_clk``. The slices are simulated from their RTL, since their
       chains leave the top through the ``slice_scan`` ports and are flushed by
       ``scan-slice``.
     - As for ``scan-slice``.
   * - ``xcheck-slice``, ``xcheck-engine``
     - A four-state RTL simulation of the level with the memory and clock-gate models,
       ``clk`` at 0.96 ns and ``ring_clk`` at 4 ns, once with idle inputs and once with
       random ones (``scan_en`` low). Both resets are held from time zero and then
       released, and the run goes on for 600 core cycles after the core reset.
     - No control output is X or Z in any cycle once the reset has reached it (table
       below), during the reset or after it.
   * - ``header-path``
     - Every run of the slice bench, as its design file lists them, in the simulator with
       ``tb/hmr_header_path_check.sv`` bound into the slice. Each header is followed from
       its first word at the port through the merge to the wheel write or drop of its
       first copy. A header counts as contended when another header arrives in the eight
       cycles after it, when a header waits or a header or packet end is in the merge as it
       arrives, when copies are in the pacer, or when a packet end enters the merge within
       three cycles. A header whose departure row or memory port is taken by a ring access
       or the scrub in its cycles 1 to 3 is counted and reported apart, and is not held to
       the limit, and so is a header whose path holds a standby as it arrives, since it
       waits for the other path's end.
     - Every first copy without contention is written within 8 cycles of its first word
       (*HMR engine specification*, Header path), where a write at the end of cycle *k*
       counts as *k* + 1 (``first_copy_in_time``). Of two headers of different output
       flows that arrive together on red and blue, the second reaches the wheel exactly
       one cycle after the first (``pair_one_cycle_apart``) and within the same 8 cycles
       (``pair_within_limit``). Every run passes and prints its counts and longest delays,
       and the runs together measure at least one first copy without contention and one
       pair.
   * - ``held-request``
     - Every run of both benches in the simulator with ``tb/hmr_held_request_check.sv``
       bound into every ring node: the slice's own, and at the engine the root's and the
       eight slices'.
     - ``held_write``, ``held_address``, ``held_data`` and ``write_staging`` keep their
       values from the ring cycle before ``request`` rises to the cycle that sees its
       acknowledge (``held_request_still``). Every run passes, and each level shows at
       least one request.
   * - ``flat-timing``
     - Both levels are linked flat, the slice netlist under each of the eight instances,
       with the slice parasitics read per instance (``read_spef -path``) and the top's
       own. The engine constraints of the func mode are read. One session times setup
       at SS and another hold at FF.
     - Worst setup slack at SS and worst hold slack at FF are not negative, overall and
       on paths through slice pins. With a clock tree, the latest clock arrival at a
       flip-flop (5% late derate included) is at most 595 ps for ``clk`` and 1.0 ns for
       ``ring_clk``, and the spread of arrivals over every flip-flop is at most 100 ps
       and 200 ps.
   * - ``slvt-count``
     - Cells of each level are counted from a DEF or a netlist (``SLVT_INPUTS``), taps,
       fill and decap left out.
     - SLVT cells are at most 25% of the counted cells at each level.
   * - ``clock-report``
     - Clock arrival at every flip-flop of one level, from a database after clock tree
       synthesis (``CLOCK_DB``, ``CLOCK_SDC``), with extracted (``CLOCK_SPEF``) or
       estimated parasitics.
     - The same latency and skew limits as ``flat-timing``. A level whose clock nets
       still drive more than 200 register pins has no tree, and the check fails with
       ``no clock tree in DATABASE``.
   * - ``rc-table``
     - The estimate values are fitted to the routed slice and M7 to the routed engine, as
       *Timing closure* describes. On each level the 1,000 nets with the worst setup slack
       at SS are timed with extraction and with the placement and global-route estimates
       on the fitted values, and the wire delay, resistance and capacitance of each net are
       tabled with the worst path's slack in each view. Reports go to ``build/rc/``, and
       ``rc-check`` applies the bounds to the tables alone (``RC_TABLES``).
     - Both bounds of *Timing closure*, section Agreement on the critical nets, hold for
       both estimates on both levels, and every figure is present.
   * - ``margin-table``
     - The placement, clock tree and routing reports of each level
       (``MARGIN_SLICE_REPORTS``, ``MARGIN_ENGINE_REPORTS``) are read with the setup
       margins (``prediction``) of the level's settings and the report of the finished
       level, which is timed on extracted wires.
     - Every stage predicts the extracted WNS within the bound of *Timing closure*,
       section Basis of the margins, and every report, path group and margin is present.
   * - ``ir-sum``
     - The worst static drop on each rail is read from the ``ir`` check of both levels'
       sign-off reports (``IR_SUM_SLICE`` and ``IR_SUM_ENGINE``, by default
       ``build/signoff/hmr_slice/report.json`` and ``build/signoff/hmr_engine/report.json``).
     - On ``VDD`` and ``VSS``, and on any other rail that either report names, the slice's
       drop plus the engine's is at most 3% of the supply (``IR_SUM_LIMIT``). A missing
       report, an ``ir`` check that did not run, a rail missing at either level or a drop
       that cannot be read fails the check.

Control outputs
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - Level
     - Outputs
     - Checked from
     - Reset held for
   * - ``hmr_slice``
     - ``red_tready``, ``blu_tready``, ``egr_tvalid``, ``egr_tlast``, ``egr_tdest``,
       ``scan_out`` (core), ``ring_out_valid``, ``ring_out_first``, ``scan_ring_out``
       (ring)
     - cycle 4 of each domain
     - 64 core cycles, 16 ring cycles
   * - ``hmr_engine``
     - ``red_tready``, ``blu_tready``, ``egr_tvalid``, ``egr_tlast``, ``scan_out``,
       ``slice_scan_out`` (core), ``ring_out_valid``, ``ring_out_first``,
       ``scan_ring_out``, ``slice_scan_ring_out`` (ring)
     - cycle 33 of each domain
     - 300 core cycles, 64 ring cycles

The engine is checked later because its resets pass the synchronizers and the station
pipeline before they reach the slices. The data and sideband outputs (``egr_tdata``, ``egr_tkeep``, ``egr_tuser``,
``ring_out_data``) are not checked, because datapath registers have no reset.

Both bench checks read the units' registers by name, which the sign-off bench may not
do, so they are bound in these runs only. Their runs start every register at 0, because
in a four-state run the engine's ``tables`` run reads back a ring word that nothing has set
and fails as unknown, while the sign-off bench starts from random values.

Timing details
==============

While the levels are only placed, the parasitics are estimated from the placement and
the report says so. The flat check needs the engine's placed database
(``FLAT_ENGINE_DB``, an ``.odb`` or a DEF). Without it the top is read from its
synthesized netlist, its own nets carry no parasitics, and the check fails. Extracted
parasitics are given as ``FLAT_SLICE_SPEF`` and ``FLAT_ENGINE_SPEF`` once routed layouts
exist. A level is taken to have a clock tree when no net at register clock pins drives
more than 200 of them. Before that, slack is taken with ideal clocks, and latency and
skew count as not measured, so the check fails. Macro clock pins are left out of the
latency and skew figures.

Hold buffers
============

``make hold-buffers`` counts the hold buffers of the routed engine (``HOLD_DB``, default
``build/hmr_engine/pnr/final.odb``, or its DEF) by the pins that they serve. It is a
report with no limit, and it fails only when the database cannot be read. The hold
repair names its buffers ``hold`` followed by a number, and only those are counted. From
each one the nets are followed forward through every buffer to the first pins of other
cells, macros or output ports, and back through buffers to the driver. The first rule
that matches gives the class.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Chain
   * - scan shift
     - reaches a scan input or scan enable pin, a slice's scan pin or a scan output port
   * - north inputs at the slice pins
     - reaches a slice pin and starts at an input port of the engine
   * - band to slice
     - reaches a slice pin and starts at a cell of the engine
   * - slice to station
     - starts at a slice's output pin
   * - band to the egress pins
     - reaches an output port
   * - engine inputs to the band
     - starts at an input port
   * - within the band
     - starts at a cell of the engine and reaches a cell of the band (``u_crossbar``,
       ``u_ring_root``, ``u_time_base``, the reset synchronizers)
   * - other
     - anything else, such as a chain from one slice to the next

A chain that feeds a scan input and a data pin at once counts as scan shift, because the
short path from one flip-flop to the next in its chain is the one that the buffers
lengthen. The report also counts the buffers at each bus of the slice pins, inputs by
the pins that the chains reach and outputs by the pins that they start from, and
``buffers.tsv`` beside it lists every buffer with its class, driver and loads.

Bad inputs
==========

Each check was seen to fail on the input below, kept under ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Check
     - Input and how it was made
     - Command
   * - ``scan-slice``
     - ``scan_slice/stopped_clock_gate.v``, a hand-written netlist of three chains. The
       second flip-flop of the second chain is clocked through a clock gate whose test
       enable is tied low, so its clock stops in shift. The other chains use SLVT, LVT
       and x2 flops and an inverter, and pass.
     - ``make scan-slice SCAN_NETLIST=tests/cases/scan_slice/stopped_clock_gate.v``
   * - ``xcheck-slice``, ``xcheck-engine``
     - ``xcheck/ring_valid_not_reset.patch`` takes the reset off the ring node's output
       valid register. It is applied to a copy of ``rtl/``.
     - ``mkdir -p build/checks/xcheck_bad && cp -r rtl build/checks/xcheck_bad/ &&
       patch -d build/checks/xcheck_bad -p1 <
       tests/cases/xcheck/ring_valid_not_reset.patch``, then ``make xcheck-slice
       XCHECK_RTL_DIR=build/checks/xcheck_bad/rtl`` (and ``xcheck-engine``)
   * - ``header-path``
     - ``header_path/late_header.patch`` offers each header to the merge two cycles after
       its capture, which puts a first copy without contention at 9 cycles (one cycle would
       land exactly on the limit). ``header_path/merge_bubble.patch`` makes a header in the
       merge hold back the next header of either path, so the second of a pair waits two
       cycles. Each is applied to a copy of ``rtl/``.
     - ``mkdir -p build/checks/header_path_bad && cp -r rtl build/checks/header_path_bad/
       && patch -d build/checks/header_path_bad -p1 <
       tests/cases/header_path/late_header.patch``, then ``make header-path
       BENCH_RTL_DIR=build/checks/header_path_bad/rtl`` (and likewise for
       ``merge_bubble.patch``)
   * - ``held-request``
     - ``held_request/held_data_follows_ring.patch`` lets the node's held data take the
       ring words that pass while the request is up. It is applied to a copy of ``rtl/``.
     - ``mkdir -p build/checks/held_request_bad && cp -r rtl build/checks/held_request_bad/
       && patch -d build/checks/held_request_bad -p1 <
       tests/cases/held_request/held_data_follows_ring.patch``, then ``make held-request
       BENCH_RTL_DIR=build/checks/held_request_bad/rtl``
   * - ``flat-timing``
     - ``flat_timing/late_ingress.sdc`` reads the engine constraints and then moves the
       red and blue input delays to 900 ps.
     - ``make flat-timing FLAT_SDC=tests/cases/flat_timing/late_ingress.sdc``
   * - ``slvt-count``
     - ``slvt_count/slvt_heavy.v``, a hand-written netlist in which two of four cells are
       SLVT.
     - ``make slvt-count SLVT_INPUTS=tests/cases/slvt_count/slvt_heavy.v``
   * - ``clock-report``
     - ``clock_report/unbalanced_tree.def`` places one buffer ahead of two flip-flops and
       twelve ahead of two others, and ``clock_case.sdc`` clocks it at 960 ps. Both are
       small files written for this test.
     - ``make clock-report CLOCK_DB=tests/cases/clock_report/unbalanced_tree.def
       CLOCK_SDC=tests/cases/clock_report/clock_case.sdc CLOCK_NAMES=clk
       CLOCK_LIMITS='insertion:clk<=595 skew:clk<=100'``
   * - ``rc-check``
     - ``rc_table/slow_wires.txt``, a hand-written table of six nets whose global-route
       delay, resistance and capacitance are 20 % under extraction and whose worst path
       reads 42 ps better at global route than extracted.
     - ``make rc-check RC_TABLES=tests/cases/rc_table/slow_wires.txt RC_NET_COUNT=6
       RC_CHECK_SUMMARY=build/checks/rc_check_case.txt``
   * - ``margin-table``
     - ``margin_table/late_tree/``, hand-written reports of five stages with two path
       groups and a settings file of predictions. The tree stage reads -8 ps, which with its
       10 ps margin predicts 2 ps against 40 ps extracted. The other stages are within
       2 ps.
     - ``make margin-table MARGIN_LEVELS=engine
       MARGIN_ENGINE_REPORTS=tests/cases/margin_table/late_tree
       MARGIN_ENGINE_SETTINGS=tests/cases/margin_table/late_tree/settings.tcl``
   * - ``ir-sum``
     - ``ir_sum/hmr_slice.json`` and ``ir_sum/hmr_engine.json`` hold only the ``ir`` check.
       Each level passes its own bar, the slice under an older 2% one, but the two drops
       on ``VDD`` add up to 3.23%.
     - ``make ir-sum IR_SUM_SLICE=tests/cases/ir_sum/hmr_slice.json
       IR_SUM_ENGINE=tests/cases/ir_sum/hmr_engine.json``
