First route of the engine
=========================

The engine was carried from placement to its GDS at 0.960 ns with the views of the routed
slice, by ``make gds-engine`` with ``make -o`` for each file of ``SLICE_HANDOFF`` and for the
engine's netlist and constraints, so that no slice target and no synthesis ran. The stages
are the tree (``4_cts``), global route (``5_global_route``), detailed route (``6_route``),
an ECO on the extracted routed layout (``7_eco``), fill and the final outputs (``final``),
and the GDS merge of the engine's DEF with the kit cells and the slice's GDS. On four
threads the whole run from the floorplan takes about 20 minutes.

Clock tree
----------

The slice clock pins arrived at 1,402 ps in the earlier run because the placed slice view
has no tree inside and loads its clock pin with 2.96 pF. The routed view's clock pin loads
2.5 fF and carries the slice's own tree as 230 to 270 ps of ``max_clock_tree_path`` at SS.
The slice's port budgets count from its registers, not from its pin, so the band's
registers must be clocked with the slices' registers, which is the pin's arrival plus that
latency. ``report_clock.tcl`` now adds the view's latency at the pin's slew, holds the
band to that time in ``band_from_slice_mean_ps`` and prints the band's offset from the pins
alone beside it.

Each slice clock pin joins the net that feeds its tap, at the end of the trunk. The trunk
uses SLVT ``BUFx12f`` buffers every 120 um and double-width, double-spaced wires kept to M6
and M7, which took the estimated tap arrival from 413 ps (LVT on M5) to 285 ps. The tree
builder then builds the trees behind the 71 clock gates and below the eight taps. Those
trees differ by up to 120 ps from tap to tap, so each tap whose registers come before the
slices' registers gets delay buffers ahead of its tree, one a round, until the tap's mean
is within half a buffer of the aim. The band's spread fell from 128 ps to 42 ps at the
tree. Clock nets are routed on M4 to M7.

Ports and hold
--------------

Hold at FF is repaired with 10 ps of margin, and with 33 ps of uncertainty instead of 8 on
every register that starts or ends a path at a slice pin. On the north inputs that extra
25 ps asked for about 8,000 hold buffers, and with the slices flush with the north core
edge there was no row for them. They were placed in the channels and the band, every north
input ran down a channel and back, and global routing overflowed at the north edge:

.. code-block:: text

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 212% near (484.5, 201.8) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The floorplan now leaves a 4.32 um strip of rows between the slices and the north core
edge, clear of the slices' 2 um halo, and puts a buffer on every switching port before
placement. The north buffers stand in the strip under their ports and give the inputs the
delay that hold needs, and every port has the buffer that the electrical check asks for.

Global and detailed route
-------------------------

With the strip, global routing left six gcell edges one track over capacity in the middle
of the band. Without the 5% reserve on every layer it found no overflow before or after
repair. Detailed routing then left 35 spacing violations, all
between the VDD and VSS straps of M8, which stood 0.4 um apart where straps of a micron and
wider need a micron. With 1.0 um between the straps on M8 and M9 the router finished with no
violation and no antenna fault, and so did the ECO's routing and the final check.

Results
-------

Setup at SS and hold at FF by stage, in ps. Placement, the tree and global route are timed
on estimated wires, the later stages on extracted ones. The earlier run stopped at global
route; its tree stage read -625.8 ps and -352,031.7 ps over 2,941 endpoints.

.. list-table::
   :header-rows: 1

   * - group
     - tree WNS
     - TNS
     - failing
     - global route WNS
     - TNS
     - failing
     - route WNS
     - TNS
     - failing
     - ECO and final WNS
     - TNS
     - failing
   * - clk
     - 55.6
     - 0.0
     - 0
     - 3.6
     - 0.0
     - 0
     - 15.8
     - 0.0
     - 0
     - 18.1
     - 0.0
     - 0
   * - ring_clk
     - 1249.2
     - 0.0
     - 0
     - 1248.4
     - 0.0
     - 0
     - 1241.2
     - 0.0
     - 0
     - 1129.1
     - 0.0
     - 0
   * - crossbar
     - -29.6
     - -116.9
     - 7
     - -40.1
     - -258.1
     - 17
     - 2.1
     - 0.0
     - 0
     - 2.1
     - 0.0
     - 0
   * - ring_root
     - -32.6
     - -42.7
     - 2
     - -50.6
     - -79.6
     - 2
     - -44.0
     - -65.6
     - 2
     - -0.9
     - -0.9
     - 1
   * - slices
     - -2.8
     - -16.7
     - 8
     - -51.9
     - -458.6
     - 16
     - -18.8
     - -116.2
     - 8
     - -15.1
     - -81.2
     - 8
   * - time_base
     - -20.6
     - -42.8
     - 4
     - -34.4
     - -104.3
     - 5
     - -27.3
     - -66.1
     - 4
     - -1.4
     - -1.4
     - 1
   * - all
     - -32.6
     - -219.0
     - 21
     - -51.9
     - -900.6
     - 40
     - -44.0
     - -247.9
     - 14
     - -15.1
     - -83.5
     - 10
   * - hold at FF
     - 9.9
     -
     -
     - 10.5
     -
     -
     - 3.6
     -
     -
     - 12.4
     -
     -

Clock figures at SS from ``final_clock.rpt``, against the budgets of the clock plan:

==================================================  ==========  ==========  ============
figure                                              earlier     now         budget
==================================================  ==========  ==========  ============
slice clock pins, latest arrival                    1,405       270.4       273
slice clock pins, spread                            3           10.4        15
slices' registers, latest (pin and view latency)                528.0       595
band registers from the slices' registers, worst                37.5        25
band registers, spread                              110         62.1
``ring_clk`` insertion, latest                      805.6       884.2       1,000
``ring_clk`` spread, slices' registers included     2.0         26.9        200
==================================================  ==========  ==========  ============

.. code-block:: text

   slice_clk            8      260.0      264.9      270.4       10.4
   slice_regs           8      516.5      522.0      528.0       11.5
   band_clk         11637      497.4      529.4      559.5       62.1
   ring_clk           224      857.3      867.2      884.2       26.9

Global route found no overflow, detailed route and the ECO left no violation and no
antenna fault, and ``final_drc.rpt`` is empty. The ECO changed 4,882 cells, 4,125 of them
new hold buffers, and routed 9,348 nets again.

Open items
----------

The slices group misses by up to 15.1 ps on ``red_tvalid`` of every slice. The path is the
port, its buffer (17.6 ps) and the slice pin, and the input's 385 ps count from the band's
mean, while the slice counts its 425 ps from its registers. Of the 40 ps between the two,
the port buffer takes 18 ps and the late and early derates on the shared 250 ps of trunk
about 25 ps, since the timer gives a reference pin no common-path credit. The budgets of
``red_tvalid`` and ``blu_tvalid`` are a matter for the constraints or the slice's input
logic.

The ring root's readout (an adder chain of 28 cells into ``read_data[31]``) and the time
base miss by 0.9 ps and 1.4 ps after the ECO. Both are in the engine's RTL, which is being
reworked.

The band's registers are within 37.5 ps of the slices' registers, against 25 ps. The taps
are aligned on estimated wires before routing, and on the routed wires the late gated trees
trail the band's mean by more than the early ones lead it.

Global route repair added 22,829 buffers on nets into and over the slices, for which the
router asks sharper edges than the limits do, and 11,557 hold buffers against the
estimated clock, which reads up to 50 ps later than the extracted one. The engine holds
114,615 cells, taps and port buffers included, against 18,000 planned.

Sign-off
--------

One subset ran on this layout under the lock,
``signoff run signoff/hmr_engine.toml --only slack,electrical,clocks --out build/sig_engine_route``.
Its clock check had not ended 30 minutes after the timing, and the placement, routing, grid
and macro checks waited behind it and did not run.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2703 s
   FAIL  slack        32 of 36 items passed, 2704 s
         fail setup/func/SS: -0.009946 ns (at least 0), u_crossbar.u_station5.grant[1]$_DFFE_PP_/QN to u_crossbar.g_bus[7].g_position[1].g_west.u_stage.u_skid_gate.u_icg/ENA; 7 of 27273 endpoints miss, by 0.02908 ns in all
         fail hold/shift/SS: -0.36746 ns (at least 0), u_ring_root.u_node.ring_clear_seen$_DFF_P_/QN to u_ring_root.u_node.u_ring_clear_echo_sync.stage[0]$_DFF_P_/D; 69 of 27273 endpoints miss, by 22.17 ns in all

Functional setup misses by 9.9 ps at the enable of a bus stage's clock gate, which the
flow's timer does not time, and by up to 7 ps on ``red_tvalid``. Functional hold passes at
every corner.

The shift mode fails hold on 69 crossings between ``clk`` and ``ring_clk``, by up to 367 ps
at SS. Both ports carry one tester clock there, and the ring tree, built from the west
edge to 880 ps, trails the band's registers by about 340 ps. The flow repairs hold in the
functional mode, where the crossings have no hold check. A trial that kept their hold
checks in repair still missed by 25 ps at global route and took the ring root's setup to
-1,350 ps of TNS, so it was not kept. The ring tree needs a trunk of its own that meets the
band's time, or the crossings need their own delay.

The flat timing check (``make flat-timing`` with both levels' final databases and SPEF
files, into a folder of the engine's build) gave an insertion of 559.5 ps against 595 and a
skew of 81.0 ps against 100 for ``clk``, and 884.2 ps and 26.9 ps for ``ring_clk``. Its
setup and hold figures (-473.2 ps at ``red_tready[7]``, -470.0 ps at the ring root) were not
traced in this run and disagree with sign-off's timing by the views.

Second round, on the reworked netlist
-------------------------------------

The engine was synthesised again from the reworked RTL (35,190 cells, 11,993 registers, 3 ps
to spare by the synthesis estimate) and carried from the floorplan to the GDS with the
slice views and GDS of the rebuilt slice, again with ``make -o`` for every file of
``SLICE_HANDOFF``. Placement met with 72.3 ps on 68,958 cells. The stages from the tree on
were run twice. The first pass (A) showed the reset pins failing hold in the shift mode,
and the second pass (B), from the tree on, carries the fix below and is the layout in
``build/hmr_engine``.

Shift mode
~~~~~~~~~~

``make scan-engine`` on the placed layout traced 31 chains (30 on ``clk``, one on
``ring_clk``) through all 11,993 scan flops, and the flush simulation passed in 850 cycles.
Every flop on a chain was traced from its clock pin, through the tree and its clock gates,
to the clock port of its own chain, and each of the 320 slice scan pins reaches its own
port through buffers and inverters alone. No shift path therefore crosses between
``scan_clk`` and ``scan_ring_clk``, and the paths between them carry no scan data. The
engine's shift constraints now treat the two clocks as the functional ones are treated,
with a bound of one shift period without latency and no hold check across. The slice's
shift constraints are unchanged. On layout A, sign-off's shift timing at SS had no failing
crossing left.

The same run failed hold at the first stage of both reset synchronizers, by 55.6 ps
(``rst_n``) and 79.6 ps (``ring_rst_n``) at SS. The first round's sign-off had failed them
too, by 17.6 and 64.6 ps at FF, among its 69 endpoints. The shift mode times these pins
from the mean clock arrival with a hold check, and the functional mode, which the flow
repairs, has none. Behind the tree the flow now gives the reset pins the shift mode's
input delay and hold check, so that every stage's hold repair pads them. Their setup in
the flow's view is left to sign-off, since the one reference pin would add its latency
to the functional bound, which has over 800 ps in hand.

Clock gate enable and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow does time the clock gates' enables. The first round's miss at the bus 7 skid
gate read +4.8 ps in the flow and -9.9 ps at sign-off, whose extraction put the data path
10 ps and the whole check 14.7 ps later:

.. code-block:: text

   flow       1213.2 arrival at u_skid_gate.u_icg/ENA, 1218.0 required,  +4.8 ps
   sign-off   1251.9 arrival at u_skid_gate.u_icg/ENA, 1242.0 required,  -9.9 ps

The ECO now repairs setup to 15 ps instead of 5. On the new netlist the worst gate enable
has 16.5 ps in the flow and the ``red_tvalid`` and ``blu_tvalid`` paths have 25.4 ps, so no
budget needed to change.

Cell count
~~~~~~~~~~

At global route the repairs had buffered 19,152 nets into and over the slices against
switching neighbours (21,276 buffers), a cure that no limit asks for, since sign-off's
timer has no crosstalk and holds slews to the Liberty limits. With that cure turned off
through the layout tool's hook the same repair added 318 buffers, and the largest slew at
sign-off's fast corner on layout A was 220 ps against 320. The engine now holds 87,179
cells against 114,615. Hold repair still adds 16,500 buffers (6,100 at the tree, 7,500 at
global route and 2,900 in the ECO). The 33 ps margin of the slice paths is set on the clock
pins of each register that a slice output feeds, so it also pads the other paths into
those registers. How much of the count that takes was not measured.

Flat timing
~~~~~~~~~~~

The flat check read the engine's constraints before it had found the clock trees, so the
port budgets counted from the ideal clock edge and not from the registers' mean arrival.
The outputs from the slices lost the 500 ps of latency (-473.2 ps at ``red_tready[7]``)
and the ring inputs gained the ring's 800 ps as hold (-470.0 ps). Once the trees are
found the check now marks them built, reads the constraints again and the top's SPEF
after them. An old engine database read with the rebuilt slice still failed it, by 58.2 ps
at ``blu_tready[1]``. On layout B it passed:

==========================================  ==========  ==========
figure                                      value       limit
==========================================  ==========  ==========
setup at SS, worst                          22.1        0
setup at SS, through slice pins             22.1        0
hold at FF, worst                           12.6        0
hold at FF, through slice pins              24.5        0
``clk`` insertion                           527.4       595
``clk`` skew                                68.3        100
``ring_clk`` insertion                      815.3       1,000
``ring_clk`` skew                           23.9        200
==========================================  ==========  ==========

Results
~~~~~~~

.. image:: engine-second-route.png

Setup at SS and hold at FF by stage of layout B, in ps, with the first round's final
figures on the old netlist beside them. Every group had no failing endpoint from the tree on.

==============  ============  ======  ======  ============  ======  =============
group           first round   tree    global  route         ECO     final
                final                 route
==============  ============  ======  ======  ============  ======  =============
clk             18.1          64.4    25.0    48.6          48.3    48.3
ring_clk        1129.1        1262.9  1342.3  1344.5        1344.5  1344.5
crossbar        2.1           7.6     15.1    17.1          16.5    16.5
ring_root       -0.9          38.5    49.3    57.7          57.6    57.6
slices          -15.1         12.4    9.2     25.4          25.4    25.4
time_base       -1.4          30.8    51.3    55.6          55.5    55.5
hold at FF      12.4          10.0    11.3    5.4           15.3    15.3
cells           114,615       76,461  84,286  84,286        87,179  87,179
==============  ============  ======  ======  ============  ======  =============

Global route found no overflow, and detailed route, the ECO's routing and the final check
left no violation and no antenna fault. The ECO changed 4,064 cells and routed 7,887 nets
again.

Clock figures at SS from ``final_clock.rpt``:

==================================================  ============  ==========  ==========
figure                                              first round   now         budget
==================================================  ============  ==========  ==========
slice clock pins, latest arrival                    270.4         249.6       273
slice clock pins, spread                            10.4          4.0         15
slices' registers, latest (pin and view latency)    528.0         488.2       595
band registers from the slices' registers, worst    37.5          41.2        25
band registers, spread                              62.1          68.3
``ring_clk`` insertion, latest                      884.2         805.7       1,000
``ring_clk`` spread, slices' registers included     26.9          14.4        200
==================================================  ============  ==========  ==========

The band still misses its budget against the slices' registers. Its own spread of 68 ps is
wider than the 50 ps that the budget leaves around the slices' mean, so no shift of the
taps alone can meet it, and the band's trees were not reworked in this round.

Sign-off
~~~~~~~~

One subset ran on layout B under the lock,
``signoff run signoff/hmr_engine.toml -j 4 --only slack,electrical --out build/sig_engine_r2``.
A first run of the same subset on layout A was stopped after its functional FF and shift
SS sessions, whose figures are quoted above. The timing sessions of the subset run one
after another, about nine minutes each, and the functional FF and the shift FF sessions
had not ended when this record was written. The subset's own verdict is
therefore not recorded here.

==========================  ==========================================================
session                     result
==========================  ==========================================================
``func`` SS                 setup +15.5 ps (``u_slice5`` to the station 5 main gate
                            enable), ``blu_tvalid[1]`` +33.3 ps, hold +36.1 ps
``func`` TT                 setup +172.2 ps, hold +23.2 ps
``shift`` SS                setup +5,507.7 ps, hold +36.1 ps, ``ring_rst_n`` to its
                            synchronizer +84.5 ps, no crossing timed for hold
``shift`` TT                setup +5,629.1 ps, hold +23.2 ps, ``ring_rst_n`` to its
                            synchronizer +44.1 ps
SS, both modes, slew        ``u_slice0/scan_ring_in`` 339.5 ps against 318.3, and the
                            buffer ``input2917`` before it 338.6 ps against 320
==========================  ==========================================================

Open items
~~~~~~~~~~

One net misses its slew limit at SS, from the input buffer ``input2917`` to
``u_slice0/scan_ring_in``. The flow's own timer reads it at 326.1 ps against 318.3 on the
final layout. The ECO's design repair, which runs before its hold repair, found nothing to
mend, and the hold repair then swapped that buffer from ``BUFx2`` to the delay cell
``HB1xp67``, which drives the wire to the slice pin too slowly. The ECO needs a design
repair after the hold repair, or the port buffers kept out of the hold repair's sizing.

The band's registers are 41.2 ps from the slices' registers against 25, with a spread of
their own of 68 ps.

The flow times the reset pins' setup only at sign-off, as above. Hold is still repaired
with the slice paths' 33 ps on every path into a register that a slice output feeds.
