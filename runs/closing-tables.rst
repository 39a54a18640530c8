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

Route geometry of the critical nets
-----------------------------------

``make rc-geometry`` (1 minute 45 seconds, the ``geometry`` step of ``scripts/rc_fit.py``)
read the same layouts and the sessions' outputs above. It
measures each critical net's routed length and vias from the DEF, and its global-route
length and vias from the unit-value sessions, and prices the routed geometry at the kit's
values. The engine's lines:

.. code-block:: text

   routed length    nets    routed    global  M2 share    global      vias    global   R ratio
   0-20              934      2383      2020      0.05      0.07       4.1       4.7      0.92
   20-60              16       640       819      0.07      0.19      17.6      20.8      0.90
   60 up              50      5175      6657      0.33      0.32      48.6      21.6      1.42

   routed geometry, kit R     total  1.153  relative mean +0.071  spread 0.055
   global-route estimate R    total  0.894  relative mean +0.062  spread 0.212

   worst path wires, ps: extracted, global-route estimate, driver pin
       82.6     38.7  rebuffer363086/Y
       72.8     36.5  load_slew355782/Y
      343.8    204.7  all wires of the path

The 50 band nets of over 60 um are routed with 48.6 vias each, against 21.6 in the
global route, and on 0.78 of the global-route length; their extracted resistance is 1.42
times the estimate. ``net355782`` has 112 vias in the layout (56 of them V2), 26 in the
global route, with 98 um of M2 routed and 103 um of M2 in the global route: the router
climbs from M2 to M6 and back in short steps along the band, and the vias carry about a
third of its resistance. The short nets' resistance is estimated 9% high. Extraction itself follows
the routed geometry: at the kit's values, wires and vias, the routed geometry reads every
critical net's resistance 7.1% high with a spread of 5.5% at the engine, and 11.1% high
with a spread of 5.6% at the slice. The slice's critical nets show no such band: its nets
of over 60 um run with 21.1 vias against 19.7, and their R ratio is 0.90.

So the per-net spread of the global-route estimate, 0.21 at the engine and 0.20 at the
slice, comes from the global routes' geometry, not from the layer values, and no set of
layer values meets the 10% mean absolute bound on both the short nets and the band. Three
trial sessions on the engine, with the fitted values and M2 at 0.0297 ohm/um (the slice's
routed fit), at the kit's 0.0462, and with M2 and M3 at the kit's values, read the worst
path at 180.6, 106.4 and 73.2 ps (28.3 ps extracted) and the mean absolute wire delay
error at 17.6%, 18.6% and 21.1%. They ran as the check's ``fitted_global_routing``
session with ``RC_VALUES`` set to ``build/rc/layer_rc.tcl`` with those lines changed, and
their outputs were not kept. The band's step routes are a layout matter: a route of the
band nets on M4 and M6 with fewer vias, or an estimate that adds the band's vias, was not
tried.

Not done
--------

The layout stages read the values fitted on the slice's third route (commit 8c2e290),
with the kit's value on M7, not the values of this fit. The comparison covers SS alone, the sessions
route globally without the flow's layer adjustments, and nothing was rerun.
