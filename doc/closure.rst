================
Timing closure
================

The slice is closed for setup at the SS corner and for hold at FF, with the functional
constraints of the slice. Every layout stage times the slice and compares the worst
slack over all path groups with a floor of its own. Until detailed routing the wires are
estimated, from the placement or from the global routes, and the clock is ideal until
the tree is built. From detailed routing on the wires are extracted with the kit's
pattern rules, as at sign-off. This document gives the wire values that the estimates
use and the setup margin that each stage must keep so that the routed slice meets
setup.

The values, comparisons and margins come from the slice routed at commit 8c2e290
(``build/hmr_slice/pnr``, ``final.odb`` with its SPEF at SS), or from the earlier routed
runs where a row names them. The sections Agreement on the critical nets, Refit and M7
and Basis of the margins come from the fifth routes of both levels at commit 7ef80d9 in
the main build. ``make rc-table`` writes its reports to ``build/rc/`` and
``make margin-table`` to ``build/checks/margin_table/``.

Parasitic estimates
===================

Method
------

The placement estimate prices every Steiner tree with one resistance and one
capacitance per micron for signal wires (``set_wire_rc -signal``) and one for clock
wires (``set_wire_rc -clock``). The global-route estimate prices each global route by
the values of the layers it runs on (``set_layer_rc``). Until now both used the kit's
values, with the clock wire value taken from M5.

The values were fitted to the extraction of the routed slice, net by net, by least
squares on the wire capacitance and on the resistance of each net. The fit takes the
29,342 routed signal nets with at least 1 um of wire. Delay was not fitted directly,
because the estimated and extracted wire delays of the critical nets already agree
within half a picosecond on average (table below).

* Layer values are fitted against the global-route length of each net on each layer,
  so that the global-route estimate, and not the finished wire, tracks extraction. The
  lengths were measured by estimating with a unit capacitance on one layer at a time,
  and the via counts with a unit resistance on one via layer at a time. The kit's via
  resistances match extraction within 2 %, so they are kept, and the resistance of the
  vias is taken off each net before the layer resistances are fitted.
* The signal wire value is the kit's value scaled by the least-squares factor between
  the placement estimate and extraction.
* The clock wire value is the extracted resistance and capacitance of the 508 clock
  nets per micron of routed tree, vias included. The estimate prices clock trunks by
  the layer values, so this line reaches only the rest of the tree. Two different
  clock values gave the same figures in the comparison below.

M7 carries no wire of the slice and is fitted on the routed engine (section Refit and
M7). The fit on 8c2e290 is kept in ``flow/common/layer_rc.tcl``, without an M7 line.
A stage that reads them sources that file after the kit's values and after the clock
layer line, so that its lines take precedence.

Values
------

Resistance is in kOhm/um and capacitance in fF/um. The routed values are what
extraction gives per micron of finished wire. The fitted values are lower in
capacitance because the global routes are 14 % longer than the finished wires
(447,261 against 392,348 um).

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 10 10 10 10 10

   * - Layer
     - Routed um
     - Global um
     - R kit
     - R routed
     - R fitted
     - C kit
     - C routed
     - C fitted
   * - M2
     - 45,051
     - 51,010
     - 0.04623
     - 0.02970
     - 0.02106
     - 0.18454
     - 0.21031
     - 0.17752
   * - M3
     - 96,496
     - 118,108
     - 0.03633
     - 0.03128
     - 0.02615
     - 0.15396
     - 0.19809
     - 0.16425
   * - M4
     - 78,836
     - 79,722
     - 0.02031
     - 0.01803
     - 0.01906
     - 0.18943
     - 0.19575
     - 0.17832
   * - M5
     - 95,591
     - 101,761
     - 0.01930
     - 0.01899
     - 0.02078
     - 0.17159
     - 0.17964
     - 0.16068
   * - M6
     - 76,374
     - 96,660
     - 0.01186
     - 0.01188
     - 0.01184
     - 0.17615
     - 0.17960
     - 0.15853
   * - Signal wire
     -
     -
     - 0.03232
     -
     - 0.03030
     - 0.17332
     -
     - 0.19309
   * - Clock wire
     - 14,808
     -
     - 0.01930
     -
     - 0.04199
     - 0.17159
     -
     - 0.15382

The clock wire's kit value is that of M5, which the flow names for clock wires. Its
fitted resistance includes the tree's vias.

Wire capacitance and resistance
-------------------------------

Each estimate is compared with extraction over all 48,103 signal nets and the 521 clock
nets of the routed slice. The ratio is of the totals, and the error is the relative
error of each net.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Estimate
     - C ratio
     - C error mean
     - C error spread
     - R ratio
     - R error mean
     - R error spread
   * - Placement, kit values
     - 0.901
     - -4.3 %
     - 23.6 %
     - 0.925
     - -20.3 %
     - 26.5 %
   * - Placement, fitted values
     - 1.003
     - +6.7 %
     - 26.2 %
     - 0.876
     - -23.4 %
     - 24.6 %
   * - Global route, kit values
     - 1.046
     - +5.7 %
     - 27.1 %
     - 1.073
     - +17.3 %
     - 28.0 %
   * - Global route, fitted values
     - 1.009
     - +4.7 %
     - 26.9 %
     - 0.939
     - +3.4 %
     - 24.6 %
   * - Clock nets, global route, kit values
     - 1.146
     - +12.2 %
     - 14.2 %
     - 1.165
     - +16.7 %
     - 10.5 %
   * - Clock nets, global route, fitted values
     - 1.134
     - +11.7 %
     - 13.6 %
     - 0.984
     - -1.0 %
     - 9.2 %

The placement estimate puts one resistance on every wire, so it overprices the long
nets, which are routed on M5 and M6, and underprices the short ones. The global routes
of the clock nets are 8 % longer than the routed tree and lie on lower layers, so the
clock's capacitance stays 13 to 15 % high with either set of values.

Timing against extraction
-------------------------

The 1,000 nets with the worst setup slack at SS on the extracted slice (27.5 to 59.6 ps)
were timed again with each estimate, on the same netlist and placement. Net delay is
the largest wire delay from the driver to a load. A positive slack difference means
that the estimate is optimistic. The placement stage times ideal clocks, and the later
stages time the tree.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 9 9 9 9

   * - Timing view
     - Delay mean
     - Delay sd
     - Delay min
     - Delay max
     - Slack mean
     - Slack sd
     - Slack min
     - Slack max
   * - Extracted, ideal clocks
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - +8.75
     - 9.52
     - +0.80
     - +43.90
   * - Placement, ideal clocks, kit
     - +0.04
     - 0.49
     - -3.16
     - +6.85
     - +8.80
     - 10.60
     - -15.39
     - +41.70
   * - Placement, ideal clocks, fitted
     - +0.04
     - 0.51
     - -3.21
     - +7.50
     - +3.02
     - 11.33
     - -29.57
     - +36.20
   * - Placement, tree, kit
     - +0.04
     - 0.49
     - -3.16
     - +6.85
     - -1.06
     - 5.98
     - -40.10
     - +13.12
   * - Placement, tree, fitted
     - +0.04
     - 0.51
     - -3.21
     - +7.50
     - -6.30
     - 7.84
     - -53.00
     - +0.79
   * - Global route, tree, kit
     - +0.13
     - 0.51
     - -1.68
     - +6.97
     - -7.63
     - 5.72
     - -24.79
     - +1.06
   * - Global route, tree, fitted
     - +0.05
     - 0.32
     - -1.98
     - +4.39
     - -7.06
     - 4.61
     - -25.27
     - -0.94

All figures are in ps, as estimate minus extraction. With the fitted values no view
after the tree reads a critical net more than 0.8 ps better than extraction, and the
global-route estimate has the smallest spread. The fitted signal wire value makes the
placement estimate more pessimistic by 5 ps on average, because its higher capacitance
adds to the overpriced resistance of the long nets.

The worst path of the extracted slice runs from the reset input ``rst_n`` through its
buffer chain and a port buffer to ``red_tready``. Start is the arrival at ``rst_n``,
which follows the mean clock arrival through the port budget, and wire is the sum of
its net delays.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Timing view
     - Start ps
     - Wire ps
     - Arrival ps
     - Required ps
     - Slack ps
     - WNS ps
   * - Extracted
     - 432.1
     - 21.7
     - 668.9
     - 696.4
     - 27.5
     - 27.5
   * - Extracted, ideal clocks
     - 206.7
     - 21.7
     - 443.5
     - 505.0
     - 61.5
     - 30.5
   * - Placement, ideal clocks, kit
     - 208.7
     - 38.0
     - 481.4
     - 505.0
     - 23.6
     - 23.6
   * - Placement, ideal clocks, fitted
     - 209.3
     - 38.9
     - 495.0
     - 505.0
     - 10.0
     - 10.0
   * - Placement, tree, kit
     - 454.4
     - 38.0
     - 727.0
     - 714.5
     - -12.6
     - -12.6
   * - Placement, tree, fitted
     - 447.4
     - 38.9
     - 733.1
     - 707.6
     - -25.5
     - -25.5
   * - Global route, tree, kit
     - 455.2
     - 25.4
     - 712.9
     - 716.2
     - 3.4
     - 3.4
   * - Global route, tree, fitted
     - 452.4
     - 24.3
     - 703.0
     - 713.9
     - 10.9
     - 10.9

The estimates also lengthen the tree. The next table gives the late arrival of ``clk``
at its registers and memories.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Timing view
     - Earliest ps
     - Mean ps
     - Latest ps
     - Spread ps
   * - Extracted
     - 217.7
     - 228.2
     - 268.4
     - 50.8
   * - Placement, kit
     - 240.1
     - 246.6
     - 283.9
     - 43.8
   * - Placement, fitted
     - 231.0
     - 238.7
     - 275.7
     - 44.8
   * - Global route, kit
     - 237.8
     - 255.2
     - 294.7
     - 56.9
   * - Global route, fitted
     - 236.2
     - 248.9
     - 286.8
     - 50.6

``ring_clk`` reaches its registers between 235.8 and 240.1 ps extracted, and within
9 ps of that in every estimate.

Agreement on the critical nets
------------------------------

Over the 1,000 nets with the worst setup slack at SS, each estimate must give the wire
delay of the routed slice within 10 % on average, and the slack of the extracted worst
path within 30 ps. The estimates use the values of the refit below, with the tree built,
so that only the wires differ from the extracted view. ``make rc-table`` applies both
bounds to the slice and to the engine, and fails on a miss or on any missing figure.

The error is taken net by net, as the estimate less extraction over extraction, and the
mean of its absolute value is bounded. The signed mean is given beside it. A bias of the
layer values shows in the signed mean, but errors of both signs cancel there, and not in
the absolute mean. Wire delay is the bounded quantity because it is what the estimate
adds to a path between a driver and its loads. Every listed net lies on a critical path,
so each counts once, and a relative error treats short and long nets alike, as a value
per layer does. Most of these nets are short (median extracted wire delay 0.15 ps in the
slice), and their wires reach slack mainly through the load on the driver, so resistance
and capacitance are averaged in the same way. A net's wire delay is the largest, over its
loads and both edges, of the arrival at the load less the arrival at the driver. Its
resistance is the sum of its resistors and its capacitance the net's total in the SPEF.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 14 16

   * - Level
     - Quantity
     - Estimate
     - Extracted mean
     - Estimate mean
     - Mean error
     - Mean absolute error
   * - Slice
     - Wire delay, ps
     - Placement
     - 0.670
     - 0.954
     - -22.9 %
     - 33.8 %
   * - Slice
     - Wire delay, ps
     - Global route
     - 0.670
     - 0.789
     - +6.5 %
     - 18.6 %
   * - Slice
     - R, ohm
     - Placement
     - 262.8
     - 220.1
     - -28.7 %
     - 34.7 %
   * - Slice
     - R, ohm
     - Global route
     - 262.8
     - 265.4
     - +3.7 %
     - 13.9 %
   * - Slice
     - C, fF
     - Placement
     - 0.911
     - 1.059
     - +9.8 %
     - 19.4 %
   * - Slice
     - C, fF
     - Global route
     - 0.911
     - 1.051
     - +5.3 %
     - 16.4 %
   * - Engine
     - Wire delay, ps
     - Placement
     - 1.278
     - 1.638
     - +7.4 %
     - 35.7 %
   * - Engine
     - Wire delay, ps
     - Global route
     - 1.278
     - 1.380
     - +11.8 %
     - 17.6 %
   * - Engine
     - R, ohm
     - Placement
     - 186.1
     - 182.8
     - -15.0 %
     - 24.4 %
   * - Engine
     - R, ohm
     - Global route
     - 186.1
     - 194.2
     - +7.0 %
     - 15.8 %
   * - Engine
     - C, fF
     - Placement
     - 0.687
     - 0.979
     - +118.1 %
     - 119.4 %
   * - Engine
     - C, fF
     - Global route
     - 0.687
     - 0.801
     - +50.1 %
     - 51.4 %

The listed nets have 35.0 to 71.8 ps of extracted slack in the slice and 47.6 to
114.2 ps in the engine. The worst path of each level and its setup slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Level
     - Worst path
     - Extracted
     - Placement
     - Global route
   * - Slice
     - ``u_egress.hold_data[125]$_DFF_P_/QN`` to
       ``u_egress.g_output[0].stored[65]$_DFF_P_/D``
     - 35.0
     - 41.9
     - 41.8
   * - Engine
     - ``blu_tvalid[7]`` to ``u_slice7/blu_tvalid``
     - 47.6
     - 49.1
     - 42.6

Both estimates meet the slack bound on both levels, and neither meets the delay bound.
The global-route estimate has a signed error of 7 % or less on every quantity of the
slice, but a single net is off by 14 to 19 % on average. That is the scatter between a
global route and its finished wire, which no value per layer can remove. The placement
estimate prices every wire alike. In the slice it underprices a net by 23 % on average,
while its mean delay is 42 % high because of the few long nets. The engine's
critical nets are shorter than the slice's (median extracted capacitance 0.20 against
0.31 fF), and 289 of them join a port to its port buffer. Both estimates price
such short nets well above extraction, which gives the large capacitance errors.

``make rc-geometry`` measures this scatter on the layouts of the closing run
(*Estimate and margin tables of the layouts of dfcceb2*, Route geometry). Priced at the
kit's values, the routed wires and vias of each critical net give its extracted
resistance with a spread of 5.6 % at the slice and 5.5 % at the engine, against 20 % and
21 % for the global-route estimate. At the engine, the 50 critical band nets of over
60 um are routed with 48.6 vias each against 21.6 in their global routes, and their
extracted resistance is 1.42 times the estimate: that is where its worst path reads
195 ps optimistic.

Refit and M7
------------

The values were fitted again on the slice's fifth route by the method above, and no
value moved by more than 4 % from the fit on 8c2e290. M7 was fitted on the engine's
fifth route with M2 to M6 held at the slice's values, by least squares on the
capacitance of each routed signal net and on its resistance less the kit's vias. Of the
engine's 50,772 such nets, 2,548 have global routes on M7, 22,082 um in all. Fitting all
six layers on the engine alone gives 0.01591 kOhm/um and 0.14050 fF/um for M7, within
2 % of the values below.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Layer
     - R kit
     - R fitted
     - C kit
     - C fitted
   * - M2
     - 0.04623
     - 0.02059
     - 0.18454
     - 0.17118
   * - M3
     - 0.03633
     - 0.02675
     - 0.15396
     - 0.16260
   * - M4
     - 0.02031
     - 0.01898
     - 0.18943
     - 0.18315
   * - M5
     - 0.01930
     - 0.02096
     - 0.17159
     - 0.16010
   * - M6
     - 0.01186
     - 0.01196
     - 0.17615
     - 0.15717
   * - M7, on the engine
     - 0.01253
     - 0.01563
     - 0.14703
     - 0.14180
   * - Signal wire
     - 0.03232
     - 0.03011
     - 0.17332
     - 0.19178
   * - Clock wire
     - 0.01930
     - 0.04340
     - 0.17159
     - 0.15206

Resistance is in kOhm/um and capacitance in fF/um. Over the engine's signal nets the
global-route estimate gives 0.971 of the extracted capacitance and 0.960 of the
resistance in total with these values, against 1.033 and 1.311 with the kit's. The
values are written to ``build/rc/layer_rc.tcl``. No stage reads this set or the fit on
8c2e290 yet.

Timing margins
==============

A stage's worst slack differs from that of the routed, extracted slice for four
reasons. The wires are estimated, the clock is ideal before the tree, the later stages
repair, and the ECO adds hold and port buffers. The constraints carry 5 % of on-chip
variation on cell and net delays and 30 ps of setup uncertainty at every stage, so
both are inside every figure below and are not added again. After the tree the late
and early derates also charge the part of the tree that launch and capture do not
share, which is part of the tree's cost in the table of effects.

Stage slack of the routed runs
------------------------------

Setup WNS at SS over all path groups, in ps, from the stage reports. The first route's
second netlist is the rerun on changed RTL that its run record describes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - First route, f250cfe+
     - First route, second netlist
     - Second route, 63dd73e
     - This route, 8c2e290
   * - Placement
     - -49.9
     - 26.9
     - 55.4
     - 15.3
   * - Clock tree
     - 4.2
     - 11.2
     - 9.7
     - 8.5
   * - Global route
     - 18.7
     - 31.7
     - -
     - 25.2
   * - Detailed route, extracted
     - 18.2
     - 32.5
     - 23.4
     - 29.4
   * - ECO
     - 18.2
     - 33.9
     - 31.9
     - 27.5
   * - Finish
     - not reached
     - not reached
     - 31.9
     - 27.5

Whatever placement read, from -49.9 to +55.4 ps, the tree stage's repair left 4.2 to
11.2 ps, and the route stage's repair then gained 13.7 to 20.5 ps. From global route to
the extracted layout the slack moved by -0.5 to +4.2 ps. On this route the ECO found no
setup to repair, and its hold and port buffers took 1.9 ps.

Effects on setup
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Effect
     - Figure, on the 1,000 worst nets of this route unless named
   * - Clock tree against ideal clocks
     - Costs 8.8 ps of slack on average (sd 9.5) and 43.9 ps at most, and 3.0 ps of WNS.
       71 nets lose more than 30 ps.
   * - Insertion and skew of ``clk``
     - Late arrival 217.7 to 268.4 ps (mean 228.2, spread 50.8) at registers and
       memories. The tree is built to 45 ps of skew.
   * - Placement estimate, ideal clocks
     - Optimistic by 8.8 ps on average (sd 10.6) and 41.7 ps at most with the kit's
       values, 3.0 ps (sd 11.3) and 36.2 ps with the fitted ones.
   * - Placement estimate, tree
     - Optimistic by 13.1 ps at most with the kit's values and 0.8 ps with the fitted
       ones, pessimistic by 1.1 and 6.3 ps on average.
   * - Global-route estimate, tree
     - Optimistic by 1.1 ps at most with the kit's values and never with the fitted
       ones, pessimistic by 7.6 and 7.1 ps on average (sd 5.7 and 4.6).
   * - Detailed routing after global route
     - -0.5 to +4.2 ps of WNS in three runs.
   * - ECO buffers
     - -1.9 ps of WNS on this route.
   * - On-chip variation, 5 %
     - In every figure. After the tree it is part of the tree's cost above.
   * - Uncertainty, 30 ps
     - In every figure. Before the tree it covers the tree's cost for all but 71 of the
       1,000 nets. After the tree it is kept in full on top of the timed skew.

Margins
-------

The margin to hold is the slack that a stage must show for the routed slice to meet
setup without help from later repair. It is the largest optimism of the stage's view
over the 1,000 worst nets. The floor is what the stage may accept, which is the margin
to hold less the smallest gain that the later repairs made in the runs above.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 12 22

   * - Stage
     - View
     - Margin to hold, kit values
     - Margin to hold, fitted values
     - Floor now
     - Floor the table gives
   * - Placement
     - placement estimate, ideal clocks
     - +42 ps
     - +36 ps
     - -48 ps
     - -48 ps, unchanged
   * - Clock tree
     - placement estimate, tree
     - +13 ps
     - +1 ps
     - -25 ps
     - -10 ps
   * - Global route
     - global-route estimate, tree
     - +1 ps
     - 0 ps
     - -25 ps
     - -7 ps
   * - ECO, finish
     - extracted, tree
     - 0 ps
     - 0 ps
     - 0 ps
     - 0 ps, unchanged

Placement keeps its floor. The tree stage has repaired every placement of the runs
above, down to -49.9 ps, to between 4.2 and 11.2 ps. A placement at the floor stands
for about -57 ps on the routed slice, because the placement view is 8.8 ps optimistic
on average.

At the tree stage, the floor of -25 ps counts on the route stage to gain 38 ps with the
kit's values, while it gained at most 20.5 ps. With the fitted values the tree stage is
optimistic by 1 ps at most, and the smallest gain of 13.7 ps then allows -12 ps. The
table gives -10 ps, with the fitted values read. The tree stage's repair aim of 20 ps
already exceeds the 13 ps by which the kit's values can flatter it.

At global route, only the ECO repairs after the stage, and on this route it found
nothing to repair, so its gain is not measured. The estimate there reads 7 ps low on
average and is never optimistic with the fitted values. A floor of -7 ps therefore
leaves an extracted WNS of about zero at the floor, within the ECO's repair. The floor
of -25 ps would let through a layout that the ECO must repair by up to 26 ps on routed
wires.

The engine's floors follow the same reasoning. Its estimates are compared with
extraction in the section Agreement on the critical nets, but the table above was worked
out on the slice alone.

Basis of the margins
--------------------

Each stage's WNS over all path groups, plus the stage's setup margin
(``prediction(STAGE)`` in the level's settings), must predict the extracted WNS of the
finished level within 25 ps. The floors (``margin(STAGE)``) are a separate setting, the
least WNS with which a stage may pass.
``make margin-table`` sets the two side by side for placement, clock tree, global route
and detailed route, per path group, and fails on a miss or on a missing report, group or
margin. The table gives that command's figures on the fifth routes of both levels at
commit 7ef80d9 (main build), as setup WNS at SS in ps. The offset is the extracted WNS
less the stage's WNS, which is the margin that would have predicted it exactly.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 12 12 12 12

   * - Level
     - Stage
     - Stage WNS
     - Margin
     - Predicted
     - Extracted
     - Miss
     - Offset
   * - Slice
     - Placement
     - 15.1
     - -48
     - -32.9
     - 35.0
     - -67.9
     - +19.9
   * - Slice
     - Clock tree
     - 11.8
     - -25
     - -13.2
     - 35.0
     - -48.2
     - +23.2
   * - Slice
     - Global route
     - 39.1
     - -25
     - 14.1
     - 35.0
     - -20.9
     - -4.1
   * - Slice
     - Detailed route
     - no report
     - none
     -
     - 35.0
     -
     -
   * - Engine
     - Placement
     - 108.2
     - -48
     - 60.2
     - 45.4
     - +14.8
     - -62.8
   * - Engine
     - Clock tree
     - 41.8
     - -25
     - 16.8
     - 45.4
     - -28.6
     - +3.6
   * - Engine
     - Global route
     - 36.6
     - -25
     - 11.6
     - 45.4
     - -33.8
     - +8.8
   * - Engine
     - Detailed route
     - 45.4
     - -25
     - 20.4
     - 45.4
     - -25.0
     - 0.0

The margins in this table were the floors that each stage's WNS must clear. They are
negative, so the predictions fall short of extraction at most stages. The slice misses
at placement and at the tree, the engine misses at the tree and at global route, and the
engine's detailed route sits on the limit. The slice writes no detailed-route report per
path group, and its settings hold no margin for one.

The offsets are what the margins would have to be on these routes. In the slice,
placement and the tree stage read 20 and 23 ps below the finished slice, because the
tree and route stages repair setup after them. Global route reads 4 ps above it, close
to the 7 ps by which both estimates read the worst path above extraction. The ECO log
times the detailed route on its own extraction at 34.1 ps before repair, 0.9 ps under
the finished slice. In the engine, placement times ideal clocks, and its WNS falls by
63 ps once the tree is built. The tree and global-route stages read 4 and 9 ps below
the finished engine, and the detailed route, timed on its own extraction, gave the
finished WNS exactly, because the ECO left setup as it was. These offsets come from one
route of each level, and the repair gains behind them vary from route to route (section
Stage slack of the routed runs).

Predicted margins
-----------------

A floor says what a stage may accept, and a prediction says where the finished level
will land. The two are now separate settings. Each prediction is the mean offset of the
two routes of the level that have stage reports and an extracted result, the fifth route
(commit 7ef80d9) and the route of commit dfcceb2, at which the slice's north input budget
was widened. The slice routes globally and in detail in one stage, so its table has one
routing row.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 14 14

   * - Level
     - Stage
     - Offset, 7ef80d9
     - Offset, dfcceb2
     - Prediction
     - Miss, dfcceb2
   * - Slice
     - Placement
     - +19.9
     - +7.8
     - +14
     - +6.2
   * - Slice
     - Clock tree
     - +23.2
     - +13.6
     - +20
     - +6.4
   * - Slice
     - Route
     - -4.1
     - +2.0
     - -1
     - -3.0
   * - Engine
     - Placement
     - -62.8
     - -27.5
     - -45
     - -17.5
   * - Engine
     - Clock tree
     - +3.6
     - +22.6
     - +13
     - -9.6
   * - Engine
     - Global route
     - +8.8
     - -1.1
     - +4
     - +5.1
   * - Engine
     - Detailed route
     - 0.0
     - -0.6
     - 0
     - +0.6

The basis of each sign is the one given above. Placement and the tree read below the
finished slice because the tree and route stages repair setup up to their aims (20, 10
and 5 ps). The engine's placement times ideal clocks, and the tree's insertion at the
band and the slices takes 28 to 63 ps off it before repair gives part of it back. The
routed stages read within a few picoseconds of extraction. ``make margin-table`` passes on
the route of dfcceb2 with these values (largest miss 17.5 ps, the engine's placement).
That run is one of the two that set the values, so it is no independent test. The spread
of the engine's placement offset, 35 ps between the two routes, is the largest and leaves
the least room against the 25 ps bound.
