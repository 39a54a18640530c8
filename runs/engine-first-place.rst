First placement of the engine
=============================

The engine was placed at 0.960 ns on the SS libraries by ``make synth-engine place-engine
check-engine``, with the eight slices as hard macros described by the placed slice's LEF and
SS Liberty. The strip is 1,268.7 um by 196.6 um of core, with the slices along the north
edge and a 55 um band below them. The stage floor at placement is -48 ps.

Cause
-----

Nothing held the band's cells under their slices, so the placer spread the stations and
bus registers by wire length alone. Station 0's busy view stood under slice 4 (x = 637 um),
and the bus 0 register of position 2 at x = 683 um, where position 2 spans 324 to 472 um.
The reset register of station 7 reached ``u_slice7/rst_n`` through 400 ps of buffers, and
the ready of station 0 reached ``u_slice0/egr_tready`` at 572 ps. The slice's own setup
behind those pins is 814 ps (``rst_n``) and 484 ps (``egr_tready``), so the top had 116 ps
and 446 ps for them.

The top's chains were cut into vertical strips along the band, while their inputs are on
the west edge and their outputs on the east edge. A chain head under slice 5, about
880 um from its pin, took 756 ps of buffers after the 384 ps that the functional mode then
gave the scan inputs.

Fix
---

The scan ports are static in the functional mode, because the tester drives them only in
shift, so that mode now gives them no time outside the engine. The chains of the top run
in rows from west to east, so each head sits at its input pin and each tail at its output
pin.

The floorplan gives each slice position a group whose region lies under its slice, out to
the middle of the channel on either side. Members are found by name: the station's egress
and port registers, its reset, time and ring reset registers, the bus registers of that
position and its busy view. The time base, the ring root and the reset synchronizers join
position 0. The port arbiters stay free, because each compares words from heads up to two
pitches away.

The placer keeps every cell that belongs to no group out of all regions. A first run with
only the named cells grouped left 2,500 unnamed crossbar cells, and the buffers that global
placement adds, in the channels between the slices, and reached -1,422 ps. Every other cell
therefore joins a group that spans the core, global placement adds no buffers while the
groups stand, and the groups are released after it, before design and setup repair. The
cell that drives each slice's ``rst_n`` and ``egr_tready`` is then moved right under the
pin with its buffers. The north inputs stand straight above the slice pins that they feed.
The picture beside this record colours the band's cells by the slice position that they
serve.

Results
-------

Setup at SS after placement, with the placed slice views (ps):

==============  ========  =========  =======  ========  ======  =======  ========  ======  =======
group           before                        after, first RTL           after, owner views
--------------  ----------------------------  -------------------------  -------------------------
\               WNS       TNS        failing  WNS       TNS     failing  WNS       TNS     failing
==============  ========  =========  =======  ========  ======  =======  ========  ======  =======
clk             -281.1    -5,678.5   37       89.1      0.0     0        77.6      0.0     0
ring_clk        559.5     0.0        0        1,279.8   0.0     0        1,277.6   0.0     0
crossbar        -286.2    -5,431.6   66       26.5      0.0     0        -54.1     -82.1   2
ring_root       5.2       0.0        0        -2.9      -2.9    1        -32.1     -46.8   2
slices          -343.1    -651.5     6        -2.8      -2.8    1        -10.6     -16.6   3
time_base       14.0      0.0        0        26.1      0.0     0        -9.6      -15.5   2
all             -343.1    -11,761.7  109      -2.9      -5.6    2        -54.1     -161.0  9
==============  ========  =========  =======  ========  ======  =======  ========  ======  =======

The middle columns are the netlist of the first synthesis. The last columns are the same
scripts on the netlist in which the crossbar gained the port owner views, where the stage
misses its floor by 6 ps. The worst ends of that run:

.. code-block:: text

   -54.2 u_crossbar.u_station7.u_source.main_data[156]$_DFF_P_/QN u_crossbar.u_station7.grant[0]$_DFFE_PP_/D
   -32.2 u_time_base.time_offset[0]$_DFF_P_/QN u_ring_root.u_regs.read_data[31]$_DFF_P_/D
   -28.1 u_crossbar.g_bus[7].g_position[3].g_west.u_stage.main_data[158]$_DFF_P_/QN u_crossbar.u_station1.grant[0]$_DFFE_PP_/D
   -10.6 u_crossbar.u_station6.reset_out_n$_DFF_P_/QN u_slice6/rst_n

The arbiter's path from a request to ``grant`` is 18 cells deep, about 700 ps of the
930 ps before any wire, and the bus registers' ready muxes are indexed by the full
destination, so every register also times from the arbiters of ports that it never
serves. With these paths the result moves with the placer's seed: seed 2 gave -155.5 ps.
Both are matters for the crossbar's RTL. The floorplan check passed in every run (27
chains of 216 to 448 flops, 4,448 pins on their edges, 2,888 of them straight above
their slice pins).

Clock tree and global route
---------------------------

Both stages ran on the last placement with the timing gate off (``make FLOW_TIMING_GATE=0
global-route-engine``). The trunk runs from the ``clk`` pin down the channel between slices
3 and 4 and branches as an H-tree along the band to a tap under each slice's clock pin.
The tree builder then builds the trees behind the 71 clock gates first, and those below
the taps and on ``ring_clk`` after them, so that the gates' delay is balanced.

=========================================  ==============  ==============
figure at SS (``cts_clock.rpt``)           measured (ps)   target (ps)
=========================================  ==============  ==============
taps, from the port with its driving cell  424.5 to 429.4  273
band registers (11,637)                    585.9 to 696.0  slice mean ±25
slice clock pins                           1,402 to 1,405  spread 15
``ring_clk`` insertion, spread             805.6, 2.0      1,000, 200
=========================================  ==============  ==============

The trunk takes about 400 ps where the plan allows 235 ps, with the clock wires estimated
on M5. The slice clock pins come 760 ps after the band's registers because the placed
slice view has no tree inside, so its pin loads 2.96 pF and its buffer gives 2.1 ns of
slew. Timed against that, setup after the tree reached -625.8 ps and hold repair put
12,100 hold buffers on the ports and slice pins. Those buffers crowd the tops of the
channels, and global routing stopped there:

.. code-block:: text

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 143% near (1126.3, 199.5) um.
   [ERROR GRT-0116] Global routing finished with congestion.

Both stages need the routed slice's views before their figures mean anything at the
slice pins.

Not checked
-----------

Hold was not timed at placement, and the stage reports cover the functional mode only.
Sign-off was not run. Every figure at the slice pins rests on the placed slice's views.
