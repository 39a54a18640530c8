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

==============  ========================  ========================  ========================  ========================
group           tree                      global route              route                     ECO and final
--------------  ------------------------  ------------------------  ------------------------  ------------------------
\               WNS     TNS      failing  WNS     TNS      failing  WNS     TNS      failing  WNS     TNS      failing
==============  ======  =======  =======  ======  =======  =======  ======  =======  =======  ======  =======  =======
clk             55.6    0.0      0        3.6     0.0      0        15.8    0.0      0        18.1    0.0      0
ring_clk        1249.2  0.0      0        1248.4  0.0      0        1241.2  0.0      0        1129.1  0.0      0
crossbar        -29.6   -116.9   7        -40.1   -258.1   17       2.1     0.0      0        2.1     0.0      0
ring_root       -32.6   -42.7    2        -50.6   -79.6    2        -44.0   -65.6    2        -0.9    -0.9     1
slices          -2.8    -16.7    8        -51.9   -458.6   16       -18.8   -116.2   8        -15.1   -81.2    8
time_base       -20.6   -42.8    4        -34.4   -104.3   5        -27.3   -66.1    4        -1.4    -1.4     1
all             -32.6   -219.0   21       -51.9   -900.6   40       -44.0   -247.9   14       -15.1   -83.5    10
hold at FF      9.9                       10.5                      3.6                       12.4
==============  ======  =======  =======  ======  =======  =======  ======  =======  =======  ======  =======  =======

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
