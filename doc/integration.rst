==========================
HMR engine integration
==========================

The HMR engine (``hmr_engine``) is a hard block of 1,274.994 um by 218.430 um in the ASAP7
kit. Its core clock ``clk`` runs at 0.960 ns at SS, 0.63 V, 100 C, and its register ring
runs on ``ring_clk`` at 4.000 ns. The block is placed between the MAC cluster, which abuts
its north edge, and the traffic manager, which abuts its south edge. Eight hardened slices
(``hmr_slice``) stand in a row under the north edge, and a band along the south edge holds
the stations, the egress crossbar, the time base, the ring root and the reset
synchronizers. Function, ports and registers are given in *HMR engine specification* and
*HMR engine interface*.

Layout figures come from the layouts of both levels built at commit dfcceb2 from the RTL
of commit 7ef80d9 (version 1.0), and from their sign-off runs (``runs/slice-signoff.rst`` and
``runs/engine-signoff.rst``), unless a figure names another run. The layout built at
commit 1069759 (the closing layout of the engine's earlier records) missed setup by 3.1 ps
at ``red_tvalid[5]``, and commit dfcceb2 widened the slice's north input budget from 425 ps
to 485 ps to clear that miss. Both levels were rebuilt at commit ae3bce6 with the same
DEFs, and both sign off whole on them: the slice at commit 117b9b0 and the engine at
commit 673e890 (SIGNOFF PASS). Version 1.0 is commit 0f49fc4, whose clean-checkout
``make signoff`` rebuilt both levels byte for byte and passed ``signoff run --release`` at
both levels with the same figures (run record *Release 1.0: clean-checkout sign-off of
0f49fc4*). The repairs after version 1.0 relaid both levels at commit 76bceb0 on the same
engine floorplan, with the slice one row taller (148.122 um by 150.660 um) and the engine
1,274.994 um by 218.700 um; the slice signs off whole there, and the engine's whole run
on it has not been made (run record *Repairs after release 1.0*).

Outline
=======

The figures of this section and of Pins are parsed from the engine's placed DEF of the
build at commit dfcceb2 (``build/hmr_engine/pnr/3_place.def``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - die
     - 1,274.994 um by 218.430 um (278,497 um\ :sup:`2`), origin at the lower left corner
   * - core
     - 1,266.354 um by 209.790 um, 4.320 um inside every die edge
   * - slices
     - ``u_slice0`` to ``u_slice7`` from west to east, each 148.122 um by 150.390 um in R0,
       lower left corner of slice *s* at x = 4.320 + 159.744 *s* um, y = 59.376 um
   * - channels
     - 11.622 um between neighbouring slices
   * - band
     - from the core's lower edge (y = 4.320 um) to the slices' lower edge, 55.056 um with
       the slices' 2 um halo
   * - north strip
     - rows over the slices from y = 209.766 um to the core's upper edge at 214.110 um,
       which hold the buffers of the north ports

The time base, the ring root and the reset synchronizers stand at the band's west end under
slice 0. The station of egress port *p* stands under slice *p*, above the pins of that port.

Pins
====

Every signal pin touches the die edge. Pins on the north and south edges are on M5
(0.024 um by 0.084 um), and pins on the west and east edges are on M4 (0.084 um by
0.024 um). The engine has 4,456 signal pins, 2,897 on the north edge, 1,424 on the south,
70 on the west and 65 on the east. Buses run in bit order, bit 0 at the west end of its
stretch on the north and south edges and at the south end on the west and east edges.
Each pin keeps the tracks on either side of its own free, and no pin is closer than 1.0 um
to a corner.

Every port but the two clocks has a buffer of its own next to its pin, placed as
BUFx4_ASAP7_75t_R at the floorplan and sized by repair. The north inputs stand straight
above the slice pins that they feed, with their buffers in the north strip between.

North and south edges, by slice position. A position is measured from the west edge of
slice *s* (or of the slice above egress port *p*), at x = 4.320 + 159.744 *s* um.

.. list-table::
   :header-rows: 1
   :widths: 36 8 8 26 22

   * - Ports of slice *s* or port *p*
     - Edge
     - Pins
     - Position (um)
     - Spacing (um)
   * - ``red_tdata``, ``red_tkeep``, ``red_tuser``, ``red_tlast``, ``red_tvalid``,
       ``red_tready``
     - north
     - 171
     - 3.180 to 72.396
     - 0.384, least 0.336
   * - ``blu_tdata``, ``blu_tkeep``, ``blu_tuser``, ``blu_tlast``, ``blu_tvalid``,
       ``blu_tready``
     - north
     - 171
     - 75.756 to 144.972
     - 0.384, least 0.288
   * - ``slice_scan_in``, 19 bits of slice *s*
     - north
     - 19
     - 3.900 to 144.204, among the ``red_*`` and ``blu_*`` pins
     - 7.776
   * - ``slice_scan_ring_in[s]``
     - north
     - 1
     - 143.628
     -
   * - ``egr_tdata``, ``egr_tkeep``, ``egr_tuser``, ``egr_tlast``, ``egr_tvalid``,
       ``egr_tready`` of port *p*
     - south
     - 158
     - 3.372 to 132.876
     - 0.816
   * - ``slice_scan_out``, 19 bits of slice *s*
     - south
     - 19
     - 136.476 to 144.492
     - 0.432
   * - ``slice_scan_ring_out[s]``
     - south
     - 1
     - 144.924
     -

``clk`` is the only other north pin. It stands at x = 637.500 um, over the middle of the
channel between slices 3 and 4.

West and east edges, measured from the die's lower edge:

.. list-table::
   :header-rows: 1
   :widths: 40 10 26 24

   * - Ports
     - Edge
     - y (um)
     - Spacing (um)
   * - ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``time_sync``, ``scan_en``
     - west
     - 12.348, 15.132, 17.964, 20.748, 23.580
     - 2.784 to 2.832
   * - ``ring_in_data[31:0]``, ``ring_in_valid``, ``ring_in_first``
     - west
     - 26.364 to 119.052
     - 2.784 to 2.832
   * - ``scan_ring_in``, ``scan_in[29:0]``
     - west
     - 121.836, then 124.668 to 206.124
     - 2.784 to 2.832
   * - ``ring_out_data[31:0]``, ``ring_out_valid``, ``ring_out_first``
     - east
     - 12.444 to 112.236
     - 3.024
   * - ``scan_ring_out``, ``scan_out[29:0]``
     - east
     - 115.260, then 118.284 to 205.980
     - 3.024

Port budgets
============

A budget is the external delay, the time that lies outside the engine pin. It is counted
from the mean clock arrival at the engine's registers of the port's clock, which the
constraints take from ``at_mean_arrival``, a procedure of the sign-off command's SDC
library. A chip-level timer that reads the engine's constraints therefore needs that
library. On the closing layout the mean arrival of ``clk`` was 542.7 ps at SS by sign-off
(``runs/engine-signoff.rst``, The setup miss).

In both modes every input, the clock ports included, is driven by a BUFx4_ASAP7_75t_R,
and every output drives 4 fF. Clock uncertainty is 30 ps for setup and 8 ps for hold, and
cell and wire delays are derated by 5% either way. These figures are set in
``constraints/hmr_engine_func.sdc`` and ``constraints/hmr_engine_shift.sdc`` and repeated
in the port rows of ``signoff/hmr_engine.limits.toml``, where sign-off checks them.

Mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 10 10 22

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
     - Neighbour
   * - ``red_*``, ``blu_*`` (data, keep, user, last, valid)
     - in
     - ``clk``
     - 385
     - 0
     - MAC cluster
   * - ``red_tready``, ``blu_tready``
     - out
     - ``clk``
     - 385
     - 0
     - MAC cluster
   * - ``egr_tdata``, ``egr_tkeep``, ``egr_tuser``, ``egr_tlast``, ``egr_tvalid``
     - out
     - ``clk``
     - 430
     - 0
     - traffic manager
   * - ``egr_tready``
     - in
     - ``clk``
     - 430
     - 0
     - traffic manager
   * - ``time_sync``
     - in
     - ``clk``
     - 530
     - 0
     -
   * - ``ring_in_*``
     - in
     - ``ring_clk``
     - 2,000
     - 0
     -
   * - ``ring_out_*``
     - out
     - ``ring_clk``
     - 2,000
     - 0
     -
   * - ``scan_in``, ``slice_scan_in``, ``scan_out``, ``slice_scan_out``
     - in, out
     - ``clk``
     - 20
     - 0
     - static in this mode
   * - ``scan_ring_in``, ``slice_scan_ring_in``, ``scan_ring_out``, ``slice_scan_ring_out``
     - in, out
     - ``ring_clk``
     - 20
     - 0
     - static in this mode
   * - ``rst_n``, ``ring_rst_n``
     - in
     - own
     - 960 to the first synchronizer stage, without clock latency
     - not checked
     -

A minimum of 0 ps assumes that a neighbour launches no earlier, and captures no later,
than the engine's mean clock arrival. The scan ports are static in mode ``func``, because
the tester drives them only in shift, so they get only 20 ps outside.

Mode ``shift`` gives every port 4.0 ns of maximum and 0 ps of minimum delay, 40% of the
10 ns shift period. Core ports, ``rst_n`` and the ``clk`` chains count from the mean
arrival of ``scan_clk``, and ring ports, ``ring_rst_n`` and the ``ring_clk`` chains from
that of ``scan_ring_clk``. The tester holds the resets in step with the shift clock.

The slice's own budgets, derived from these, are given in *HMR engine specification*,
Port budgets.

Clocks and resets
=================

Core clock
----------

``clk`` enters the engine at its north pin, over the channel between slices 3 and 4. The
trunk runs down that channel on double-width M6 and M7 with SLVT buffers
(BUFx12f_ASAP7_75t_SL) and spreads east and west along the band as an H-tree, with a tap
under each slice's clock pin. Each tap's band registers are balanced against the slices'
registers with delay buffers, first by the tree stage and again in the ECO on the extracted
wires.

Insertion is timed at SS behind the clock port's driving cell and with the 5% late derate.
The limits are those of *HMR engine specification*, Clock, and of
``flow/engine/settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 14 15 15

   * - Figure at SS (ps)
     - Limit
     - Fourth route
     - Fifth route
     - Layout of 1069759
     - Layout of dfcceb2
   * - latest ``clk`` arrival at a register, flat
     - 595
     - 504.2
     - 509.8
     - not recorded
     - 549.0
   * - ``clk`` skew over every register, flat
     - 100
     - 37.8
     - 38.8
     - not recorded
     - 49.4
   * - slice clock pins, latest
     - 273
     - 249.9
     - not recorded
     - 270.1 (``u_slice5``, sign-off)
     - 301.3 (flow)
   * - slice clock pins, spread
     - 15
     - not recorded
     - not recorded
     - not recorded
     - 21.3 (flow)
   * - band registers from the slices' registers
     - 25
     - 22.5
     - 22.9
     - 17.2 (flow)
     - 21.4 (flow)
   * - mean ``clk`` arrival at the registers, sign-off
     -
     - not recorded
     - not recorded
     - 542.7
     - not recorded
   * - slices' registers ahead of that mean
     -
     - not recorded
     - not recorded
     - 44.6
     - not recorded

The fourth and fifth routes are recorded in ``runs/engine-signoff.rst`` (Band clock, and
Static IR drop for the fifth route's own checks). The flat figures of the layout of
dfcceb2 come from the own check ``flat-timing`` on that layout, and its slice pin and band
figures from the flow's clock report of the finished engine. The figures of the layout of
1069759 come from sign-off's setup report (``runs/engine-signoff.rst``, The setup miss),
the flow (same record, Closing layout) and *HMR engine specification*, Port budgets. On the
layout of dfcceb2 the slice clock pins arrive later than the 273 ps of the clock plan and
spread over 21.3 ps against the plan's 15 ps. The flat skew over every register, 49.4 ps,
is within its 100 ps limit.

The port budgets assume that the neighbours' registers see ``clk`` at the engine's mean
register arrival. The chip's tree must therefore reach the engine's ``clk`` pin earlier
than the neighbours' registers by that arrival, 542.7 ps at SS on the layout of 1069759. Any
skew between a neighbour's registers and that mean is not part of the budgets and comes
out of them, from setup on one side of the port and from hold on the other. The slice's
Liberty views carry the slice's own tree as a clock tree path on its clock pin. A chip tree
that balances to the engine's views sees the engine's insertion only if those views carry
it the same way, which has not been checked.

Ring clock
----------

``ring_clk`` enters on the west edge (y = 12.348 um) and has its own tree along the band
to the ring root and to each slice. It is asynchronous to ``clk``, so the chip may take it
from any source. Its insertion must stay within 1.0 ns and its skew within 200 ps. The
flat check read 864.7 ps and 30.8 ps on the fourth route and 866.9 ps and 26.4 ps on the
fifth (``runs/engine-signoff.rst``), and 867.6 ps and 41.8 ps on the layout of dfcceb2.

Inside the engine every crossing between ``clk`` and ``ring_clk`` passes a synchronizer or
holds its data for a synchronized strobe. The constraints bound each crossing to 960 ps
without clock latency and check no hold across.

Time input
----------

``time_sync`` (west edge, y = 20.748 um) is a ``clk`` input with a 530 ps budget. It is
registered at the pin and reaches only the time base at the band's west end. Its rising
edge loads ``time_offset`` one cycle later, with the pacing time of the cycle in which the
edge was seen, and a level held high loads it once. It is ignored during a core reset.
*HMR engine interface*, Top registers, gives the registers that it loads.

Resets
------

``rst_n`` (y = 17.964 um) and ``ring_rst_n`` (y = 15.132 um) are active low and may change
at any time. Each enters a three-stage synchronizer at the band's west end, ``rst_n`` in
``clk`` and ``ring_rst_n`` in ``ring_clk``, and the synchronized resets pass through the
stations to the slices. The slices therefore leave reset a few cycles apart and after the
top. The synchronizers are plain flip-flops, because the kit's scan flip-flops have no
asynchronous reset, so a reset takes effect only while its clock runs. Each reset must
stay low for at least two cycles of its own clock with the clock running, since a pulse
of one cycle or less can fall between two samples and be missed. Counted from the first
edge of its clock that samples the pin high, each reset ends at the ring root 3 cycles
later and at slice *s* 4 + *s* cycles later, so ring words sent in the first three ring
cycles meet the root still in reset and are lost. Their timing is given under Port
budgets.

The own check ``xcheck-engine`` holds both resets from time zero for 300 core and 64 ring
cycles and requires every control output of the engine to be known from cycle 33 of each
domain (*Own checks*, Control outputs). The ports' behaviour during and after each reset
is given in *HMR engine specification*, Clocks and resets, and *HMR engine interface*,
Requests around a reset. After a core reset ``red_tready`` and ``blu_tready`` stay low for
the sweep and rise 131 cycles after the reset ends at the slice.

Scan
====

The design is full scan with the kit's SDFH flip-flops, which have only a QN output, so
chains invert. Each chain keeps to one clock. In mode ``shift`` the port ``clk`` carries
``scan_clk`` and the port ``ring_clk`` carries ``scan_ring_clk``, both at 10 ns, which the
tester drives from one 100 MHz source in phase. Paths between the two shift clocks carry
no scan data and are bounded to one shift period without clock latency, with no hold
check. ``scan_en`` enters on the west edge (y = 23.580 um), drives the SE pin of every scan
flip-flop and clock gate through a buffer tree along the band, and is held at 0 in mode
``func`` and at 1 in mode ``shift``. Its transition is not timed in either mode.

The engine brings 191 chains to its pins:

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 10 8 12

   * - Chains
     - Clock
     - Ports
     - Edges
     - Count
     - Flip-flops each
   * - top, core
     - ``clk``
     - ``scan_in[29:0]`` to ``scan_out[29:0]``
     - west, east
     - 30
     - 392 to 393
   * - top, ring
     - ``ring_clk``
     - ``scan_ring_in`` to ``scan_ring_out``
     - west, east
     - 1
     - 216
   * - slice *s*, core
     - ``clk``
     - ``slice_scan_in`` to ``slice_scan_out``, bits 19\ *s* to 19\ *s* + 18
     - north, south
     - 8 x 19
     - 449 to 450
   * - slice *s*, ring
     - ``ring_clk``
     - ``slice_scan_ring_in[s]`` to ``slice_scan_ring_out[s]``
     - north, south
     - 8 x 1
     - 237

The chain lengths are those of the placement at commit dfcceb2
(``build/hmr_engine/pnr/reports/scan_chains.rpt`` and
``build/hmr_slice/pnr/reports/scan_chains.rpt``). The top holds 11,993 scan flip-flops and
each slice 8,785. Chains are stitched by location after global placement and hold at most
450 flip-flops (``scan(max_length)`` of the flow settings), against the 500 that the own
checks allow. The top's chains run in rows from their inputs on the west edge to their
outputs on the east edge. A slice's chains pass the top through buffers and inverters
only. ``make scan-engine`` traced and flushed the top's 31 chains on the fourth and fifth
routes (``runs/engine-signoff.rst``), and ``make scan-slice`` does the same for the slice.
Each writes the length and inversion of every chain to ``chains.rpt`` in its folder under
``build/checks/``, which the test patterns must follow.

Supply and static IR drop
=========================

The engine's supply pins are ``VDD`` and ``VSS`` on M9. Each rail has 31 straps, 1.6 um
wide, that run from y = 4.311 um to 214.119 um at a pitch of 39.936 um, four to a slice
pitch. The ``VDD`` straps are centred from x = 39.745 um to 1,237.825 um, and each ``VSS``
strap stands 2.6 um west of its ``VDD`` strap. These figures are parsed from the DEF named
in Outline. The engine's grid below them is set in ``flow/engine/settings.tcl``, with the
pitches that the grid stage derived at commit dfcceb2:

.. list-table::
   :header-rows: 1
   :widths: 12 34 16 38

   * - Layer
     - Width, spacing (um)
     - Pitch (um)
     - Placement
   * - M1, M2
     - 0.018, rails
     - row
     - along the standard-cell rows
   * - M5
     - 0.120, 0.072
     - 5.4
     - band and channels
   * - M6
     - 0.288, 0.096
     - 5.4
     - band and channels
   * - M7
     - 0.544, 0.128
     - 9.984
     - over the whole core, 16 to a slice pitch, landing on the slices' M6 pins
   * - M8
     - 1.6, 1.0
     - 5.4
     - along each pair of the slices' supply stripes
   * - M9
     - 1.6, 1.0
     - 39.936
     - four to a slice pitch, one pair over each slice's supply column, the engine's pins

Each slice's supply pins are 28 stripes a rail on M6, 0.288 um wide, across the slice at a
pitch of 5.4 um (``build/hmr_slice/pnr/final/hmr_slice.lef``).

The static IR drop limit is 3% of the supply per rail for the two levels together. The
slice takes 1.5%, from its M6 pins to its cells, and the engine takes 1.5%, from its M9
pins to the slices' M6 pins, along those pins to the points where sign-off feeds the
slices' current, and to the top's own cells (``signoff/hmr_slice.limits.toml``,
``signoff/hmr_engine.limits.toml``, *Design review*, R11). The own check ``ir-sum`` adds
the two levels' drops per rail against 3%.

Sign-off's static analysis holds every M9 pin shape of the engine at the ideal supply,
the TT supply of 0.70 V. The fourth route's report states it as "static, with ideal
supplies: VDD over its 26 pin shapes on M9", and the closing layout has 31 of them a
rail. Each slice draws the power of its own sign-off run, fed into the middle of
each of its M6 stripes on one column down the slice (``runs/engine-ir-grid.rst``). The
chip must therefore feed every M9 strap of both rails. The drop in the chip's own grid and
bumps down to those straps is outside the 3%. *HMR engine specification*, Layers and power,
planned the feed as one bump point every 50 um along each M9 strap. A feed sparser than the
whole pin shape adds a drop along the M9 straps. ``make bump-ir`` runs sign-off's power and
drop checks on the engine with its supplies fed at those points (``BUMP_PITCH``), each bump
taken as one point or as points 2 um apart over a landing of ``BUMP_LANDING`` um along the
strap. On the layout of 76bceb0 a single point a bump read 2.40% on VDD and 2.57% on VSS,
and a 16 um landing 1.52% and 1.55%, both at the end slices (``runs/repairs.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 10 30

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
     - Run
   * - slice
     - 0.620%
     - 0.677% (4.74 mV)
     - 1.5%
     - slice whole run at 117b9b0 (``runs/slice-signoff.rst``)
   * - engine
     - 1.100% (7.70 mV)
     - 1.153% (8.07 mV)
     - 1.5%
     - engine whole run at 673e890 (``runs/engine-signoff.rst``)
   * - both
     - 1.720%
     - 1.830%
     - 3%
     - ``ir-sum`` on the two runs above

The engine draws 681.85 mW at the workload at TT (engine whole run at 673e890), about
0.97 A a rail at 0.70 V. A slice draws 81.92 mW (slice whole run at 117b9b0), 65.17 mW of it in the
memories (slice closing sign-off). The layout tool's own drop analysis of the finished
sixth route shows 35% at a handful of clock tap buffers under the channel mouths, which
sign-off's analysis does not show. Its cause was not found (``runs/engine-ir-grid.rst``,
Result).

Routing layers and keep-outs
============================

The engine routes signals and clocks on M2 to M7 (clock nets on M4 to M7), with its pins
on M4 and M5. M8 and M9 carry only power, and the M8 pairs occupy 4.2 um of every 5.4 um
across the whole core. The engine's sign-off limits hold signals to M7 and supply to M9
(``signoff/hmr_engine.limits.toml``). No layer from M1 to M9 is therefore left to the chip
over the engine. Chip wires go around the outline, and only the layer above M9 (the kit's
Pad layer) may cross it, to feed the M9 straps.

The whole outline is a placement and routing blockage for the chip on M1 to M9. Wires
reach the pins from outside the die edge on the pin's own layer, M5 on the north and south
edges and M4 on the west and east. The 4.320 um margin between die and core holds the port
wires and no cells.

Figures resting on estimates
============================

The kit's memories (11 a slice, 88 in the engine) have only a typical timing and power view
and an abstract LEF. Every corner reads the typical view, and the slice's constraints
derate the memories by 10% either way, twice the cells' derate. Every figure below rests on
these views and is an estimate:

* the slice's Liberty views at SS, TT and FF on every arc through a memory
* every setup and hold slack of both levels on a path through a memory, among them the
  slice's +34.6 ps at SS and +12.1 ps at FF and the engine's -3.1 ps at SS and +11.9 ps
  at FF
* the slice's power of 81.92 mW (65.17 mW in the memories) and the engine's 681.85 mW
* both levels' static IR drops and their sum, which rest on that power

The memories are empty black boxes in both GDS files, because the kit gives no layout for
them. DRC and LVS inside their outlines have not been run.

The engine is built and timed on the slice's abstract and Liberty views. Those views read
hold about 23 ps better than flat timing (*Design review*, R14), so the engine repairs hold
at the slice pins with 33 ps of uncertainty. The north inputs run straight into the slices,
so a chip timing run on the engine's views inherits that optimism at those pins. Flat
timing, with the slice's netlist and SPEF under each of ``u_slice0`` to ``u_slice7``, read
+12.0 ps of hold at FF overall and +31.1 ps at slice pins on the fourth route
(``runs/engine-signoff.rst``), and +8.8 ps overall and +32.0 ps at slice pins on the
layout of dfcceb2, where it read +28.3 ps of setup at SS.

DRC is sampled by the sign-off deck. The slice's closing run checked 48 of the die's 240
windows, and the engine's fourth route 564 of 2,816. The closing engine layout passed DRC
in the stopped whole run of commit 50c0423, whose verdicts survive as console output only.
The kit has no antenna rules.

Views and rebuilding
====================

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - Slice
     - Engine
   * - GDS
     - ``build/hmr_slice/final.gds``
     - ``build/hmr_engine/final.gds``, the slice's GDS merged in
   * - LEF
     - ``build/hmr_slice/pnr/final/hmr_slice.lef``
     - ``build/hmr_engine/pnr/final/hmr_engine.lef``
   * - Liberty
     - ``build/hmr_slice/pnr/final/hmr_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``build/hmr_engine/pnr/final/hmr_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - netlist
     - ``build/hmr_slice/pnr/final.v``
     - ``build/hmr_engine/pnr/final.v``
   * - SPEF
     - ``build/hmr_slice/pnr/final/hmr_slice_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``build/hmr_engine/pnr/final/hmr_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
   * - SDC
     - ``constraints/hmr_slice_func.sdc``, ``constraints/hmr_slice_shift.sdc``
     - ``constraints/hmr_engine_func.sdc``, ``constraints/hmr_engine_shift.sdc``

``make setup`` writes the technology set-up to ``build/setup/`` from the ASAP7 kit and its
ORFS platform under ``$FLOW_HOME``. ``make handoff`` then builds both levels from the RTL,
through synthesis and the layout stages to the GDS and the views above. The engine is built
on the slice's hand-off, which make rebuilds first when its inputs have changed, and each
layout stage reruns only when the content of its inputs or settings changes. ``make signoff`` builds both levels from a
clean checkout and runs sign-off whole and the own checks. The databases and views are
built by make and never committed.

Each Liberty view is written in a session of its own, because a view written with several
corners loaded takes the slow clock-to-output. It is timed from a copy of the ``func``
constraints without ``set_driving_cell`` (``views.sdc`` beside the views), because the
model would otherwise count the clock port's driving cell into every arc. The netlist has
the scan chains, which are stitched in the layout, and no fill cells. The three SPEF files
of a level hold the same parasitics, because the kit has one set of extraction rules. A
flat chip-level timing run reads the slice's netlist and SPEF under each of ``u_slice0`` to
``u_slice7``, as the own check ``flat-timing`` does.

The engine's views are written over the slices' view of the same corner. They were built
on the layout of dfcceb2 in 79 s for the three corners, and their clock-to-output arcs
differ by corner as they should (the first register arc reads 1,191 ps at SS, 891 ps at TT
and 713 ps at FF for the same slew and load). No figure of this document comes from them,
and no chip-level run has read them.
