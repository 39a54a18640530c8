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

All figures come from the slice routed at commit 8c2e290 (``build/hmr_slice/pnr``,
``final.odb`` with its SPEF at SS), or from the earlier routed runs where a row names
them. They are produced by ``make rc-table``, which writes its reports to ``build/rc/``.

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

M7 carries no wire of the slice, so it keeps the kit's value. The engine routes on M7
and has not been fitted. The fitted values are kept in ``flow/common/layer_rc.tcl``.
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

The engine's floors follow the same reasoning, but its estimates have not been fitted
or compared with extraction, so the table does not apply to them.
