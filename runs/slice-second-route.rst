Second route of the slice
=========================

.. image:: slice-second-route.png
   :width: 400

The slice was rebuilt from the RTL of commit 63dd73e with ``make final-slice gds-slice
views-final-slice``, on four threads, after the descriptors had been moved one row up so
that their supply bars no longer touch the wheel's (first route of the slice, Open
items). It ran from synthesis to the GDS and the views at SS, TT and FF in 7 minutes 38
seconds, and every stage met its floor.

Results
-------

Setup is the worst slack at SS over all path groups, and hold the worst at FF, both from
the stage reports, which time the extracted layout from the route stage on.

==============  ============  ===========  ===========  ======  ====================
Stage           Setup WNS ps  Hold WNS ps  Utilization  Cells   Routing
==============  ============  ===========  ===========  ======  ====================
Placement       55.4          -            0.517        46,424
Clock tree      9.7           -            -            -
Route           23.4          10.3         -            -       no overflow, 0 rule
ECO             31.9          12.0         0.547        50,601  0 rule violations
Finish          31.9          -            0.547        50,601  0 rule violations
==============  ============  ===========  ===========  ======  ====================

The router's rule check on the finished layout found no violation; the M4 supply
spacing fault of the first route is gone. The slowest register clock edge read by the
views step is 56.2 ps at TT, under the 60 ps limit, with little to spare.

Sign-off, run on this layout with ``--only size,structure,crossings,macros,grid,antenna,drc,lvs``:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 73 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  macros       27 of 27 items passed, 96 s
   FAIL  crossings    1 of 2 items passed, 144 s
         fail unlisted/func: 4202 crossings with no [[crossing]] entry: ...
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  drc          3 of 3 items passed, 1033 s
         note: the deck ran on 45 of the die's 225 windows; --seed draws others
         note: 23194 markers lie in 11 rules that stock blocks break too, and are not judged

The crossings of the ring node had no entries in the slice's configuration. The
handshake's request, acknowledge and reset clears are now listed as synchronizers, the read
data as qualified by the acknowledge, the held request as another scheme (the core side
reads it through the units' arbiters while the synchronized request is high, which the
structure check does not follow), and ``slice_id`` as static. The crossings check then
passed, 6 of 6 items, with the held request and ``slice_id`` taken on their reasons and not
verified. The bench's ring run exercises the handshake and reads back every write.

Open and not run
----------------

Utilization after the ECO is 54.7%, over the planned 53%, because hold repair adds about
3,200 buffers that the floorplan's growth factor does not cover. Not run on this layout:
the timing, power and IR-drop groups of sign-off, and the function group on its
netlists.
