Estimate and margin tables of the layouts of dfcceb2
====================================================

Both levels were laid out at commit dfcceb2, the slice with its north inputs at 485 ps,
and their stage reports and finished databases were read as built. ``make margin-table``
and ``make rc-table CHECK_THREADS=3`` (6 minutes 21 seconds) ran on them at commit
2776675, while the engine's sign-off ran beside them.

Margins
-------

The settings now hold a setup margin per stage (``prediction``), apart from the floors,
each the mean offset of the fifth routes and of these layouts (*Timing closure*, Predicted
margins). The table passes on both levels:

.. code-block:: text

   stage           group            wns_ps  margin  predicted  extracted     miss
   placement       all                17.9   +14.0       31.9       25.7     +6.2   slice
   clock tree      all                12.1   +20.0       32.1       25.7     +6.4   slice
   route           all                23.7    -1.0       22.7       25.7     -3.0   slice
   placement       all                55.8   -45.0       10.8       28.3    -17.5   engine
   clock tree      all                 5.7   +13.0       18.7       28.3     -9.6   engine
   global route    all                29.4    +4.0       33.4       28.3     +5.1   engine
   detailed route  all                28.9    +0.0       28.9       28.3     +0.6   engine
   margin-table hmr_slice: PASS
   margin-table hmr_engine: PASS

These layouts set half of each value, so this pass is not an independent test. With the
floors as margins the same reports missed by up to 55.8 ps. The test case under
``tests/cases/margin_table/`` still fails.

Estimates against extraction
----------------------------

The RC check fails as on the fifth routes:

.. code-block:: text

   miss hmr_slice: placement wire delay off by 34.0 % on average, over 10 %
   miss hmr_slice: global_route wire delay off by 18.8 % on average, over 10 %
   miss hmr_engine: placement wire delay off by 40.4 % on average, over 10 %
   miss hmr_engine: global_route wire delay off by 17.5 % on average, over 10 %
   miss hmr_engine: placement worst-path slack +234.0 ps from extraction, over 30 ps
   miss hmr_engine: global_route worst-path slack +195.4 ps from extraction, over 30 ps

The slice's worst path, inside ``u_merge``, reads 25.7 ps extracted, 24.2 ps at global
route and 21.8 ps at placement with the fitted values. The signed mean error of the
global-route wire delay is +6.9% at the slice and +9.7% at the engine; the bound is missed
on the mean absolute error.

The engine's worst path runs from station 4 along the band to a crossbar stage of bus 4
(28.3 ps extracted). With the kit's values the global-route estimate reads 52.4 ps, and
with the fitted values 223.7 ps. Most of the difference lies on a few nets of about 80 um
in the band, such as ``net355782`` (from ``load_slew355782`` to ``rebuffer363305``), whose
wire delay is 73.7 ps extracted, 66.6 ps with the kit's values and 37.2 ps with the fitted
ones. Its route runs on M2 to M6, and the fitted M2 resistance, 0.0201 ohm/um from the
slice's global-route fit, is under half the kit's 0.0462 and two thirds of the 0.0297
that the slice's routed wires give. The layout stages read a similar value (0.0211 ohm/um,
fitted on the slice's third route), yet the engine's global-route stage read its worst
slack within 1.1 ps of extraction. The check's sessions route globally without the flow's
layer adjustments, so their routes of these nets may differ from the flow's; this was not
traced. A fit that weights long nets, or that holds M2 to its routed value, was not tried.

Not done
--------

The layout stages read the values fitted on the slice's third route (commit 8c2e290),
with the kit's value on M7, not the values of this fit. The comparison covers SS alone, the sessions
route globally without the flow's layer adjustments, and nothing was rerun.
