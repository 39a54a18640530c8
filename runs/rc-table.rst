RC table and margins of the routed slice
========================================

The layout stages estimated wires with the kit's values, and their stage floors had been
set from the first route's figures alone. The slice routed at commit 8c2e290 was used to
fit the estimate values to extraction and to measure what each stage's view misses. The
database, netlist and SPEF at SS of that route were read as they were, and nothing was
rebuilt. ``make rc-table CHECK_THREADS=2`` ran the nine sessions and the fit in
2 minutes 37 seconds and wrote its reports to ``build/rc/``. The values and the margins
are in the sections Parasitic estimates and Timing margins of Timing closure.

Method
------

Each net's extracted wire capacitance and resistance were fitted by least squares, over
the 29,342 routed signal nets with at least 1 um of wire. Layer values were fitted on
the global-route length of each net per layer, measured by estimating with a unit value
on one layer at a time. The signal wire value is the kit's value scaled to the
placement estimate's best fit, and the clock wire value is the extracted tree per micron.
The 1,000 nets with the worst extracted setup slack were then timed with each estimate
on the same database, and so was the extracted worst path.

.. code-block:: text

   layer   routed um  global um      R kit   R routed   R global      C kit   C routed   C global
   M2          45051      51010    0.04623    0.02970    0.02106    0.18454    0.21031    0.17752
   M3          96496     118108    0.03633    0.03128    0.02615    0.15396    0.19809    0.16425
   M5          95591     101761    0.01930    0.01899    0.02078    0.17159    0.17964    0.16068
   global fit C               total  1.008  relative mean +0.024  spread 0.166
   global fit R               total  1.004  relative mean +0.042  spread 0.183
   placement, signal: scale C 1.114 R 0.937

Results
-------

Slack difference on the 1,000 worst nets, estimate minus extraction, and the worst path
(``rst_n`` to ``red_tready``, 27.5 ps extracted). All figures are in ps at SS.

=================================  ==========  ==========  ==========  ================
Timing view                        Mean        Spread      Most        Worst path slack
                                                           optimistic
=================================  ==========  ==========  ==========  ================
Placement, ideal clocks, kit       +8.8        10.6        +41.7       23.6
Placement, ideal clocks, fitted    +3.0        11.3        +36.2       10.0
Placement, tree, kit               -1.1        6.0         +13.1       -12.6
Placement, tree, fitted            -6.3        7.8         +0.8        -25.5
Global route, kit                  -7.6        5.7         +1.1        3.4
Global route, fitted               -7.1        4.6         -0.9        10.9
Extracted, ideal clocks            +8.8        9.5         +43.9       61.5
=================================  ==========  ==========  ==========  ================

With the fitted values the total wire capacitance of the global-route estimate came
from 1.046 to 1.009 times extraction, and that of the placement estimate from 0.901 to
1.003. After the tree no estimate read a critical net more than 0.8 ps better than
extraction. The placement estimate became 5 ps more pessimistic on average, since it
prices long nets with one resistance. Every estimate put the clock's mean arrival 10 to
27 ps later than extraction (228.2 ps), which moves the port budgets with it.

The table of margins gives -10 ps for the tree stage and -7 ps for global route, where
the slice's settings now hold -25 ps for both, and keeps the placement floor of -48 ps.
No settings file was changed.

Not done
--------

The fitted values are written to ``flow/common/layer_rc.tcl`` but no stage reads them
yet. No layout was rerun with them, and every stage figure in Timing closure was taken
with the kit's values. The fit covers the slice at one corner and one netlist. M7 and the
engine were not fitted, the ECO's setup repair was not measured because it found nothing
to repair, and hold margins were not studied. No sign-off check was run.
