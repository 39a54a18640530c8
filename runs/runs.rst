Runs
====

One row per run that decided something. Setup is the worst slack at SS and hold the worst
at FF, over all path groups, in the functional mode. Area is the standard-cell area with
taps, fill and decap left out. A dash is a figure that the run did not measure. An RTL commit with a plus sign
had RTL changes in progress in the working tree on top of it. The slice runs at commit
d2b0538 and from 0903fdd on are at skid depth 4, the others at depth 2.

==========================  ==========  ===============  ===========  =========  =========  ==========  =====  ==========  ====================
Run                         RTL         Stage reached    Setup ps     TNS ps     Hold ps    Overflow    DRC    Area um2    Record
==========================  ==========  ===============  ===========  =========  =========  ==========  =====  ==========  ====================
slice, first synthesis      d2b0538     synthesis        4 (est.)     -          -          -           -      5,162       first-synthesis
engine, first synthesis     674695b     synthesis        18 (est.)    -          -          -           -      5,415       first-synthesis
slice, first placement      d2b0538     placement        23.5         0.0        -          -           -      6,402       slice-first-route
slice, first route          f250cfe+    ECO (routed)     18.2         0.0        9.3        0           1      -           slice-first-route
slice, sign-off subset      f250cfe+    ECO (routed)     24.3         0.0        9.5        0           -      -           slice-first-route
engine, first placement     674695b     placement        -343.1       -11,762    -          -           -      7,808       engine-first-place
engine, stations grouped    674695b     placement        -2.9         -5.6       -          -           -      8,254       engine-first-place
engine, owner views         a473f51+    placement        -54.1        -161.0     -          -           -      -           engine-first-place
slice, CI placement         105da57     placement        -19.6        -61.4      -          -           -      6,142       this table
slice, second route         63dd73e     finish, GDS      31.9         0.0        12.0       0           0      6,710       slice-second-route
slice, CI placement         d10899d     placement        0.4          0.0        -          -           -      6,586       this table
slice, third route          8c2e290     finish, GDS      27.5         0.0        12.4       0           0      6,978       slice-signoff
slice, sign-off 1           8c2e290     sign-off         32.9         0.0        12.1       0           0      -           slice-signoff
engine, reworked RTL        adde993     placement        58.8         0.0        -          -           -      -           this table
engine, first route         a473f51+    finish, GDS      -15.1        -83.5      12.4       0           0      -           engine-first-route
slice, fourth route         f71a1b5     finish, GDS      25.7         0.0        12.6       0           0      7,005       slice-signoff
slice, sign-off 2           f71a1b5     sign-off         18.8         0.0        12.4       0           0      -           slice-signoff
engine, second route        f71a1b5     finish, GDS      16.5         0.0        15.3       0           0      -           engine-first-route
slice, fifth route          7ef80d9     finish, GDS      35.0         0.0        12.5       0           0      7,077       slice-signoff
slice, sign-off of record   7ef80d9     sign-off         42.5         0.0        12.3       0           0      -           slice-signoff
engine, third route         7ef80d9     finish, GDS      28.3         0.0        12.2       0           0      10,794      engine-signoff
engine, fourth route        7ef80d9     finish, GDS      51.3         0.0        12.0       0           0      10,546      engine-signoff
engine, fifth route         7ef80d9     finish, GDS      45.4         0.0        12.4       0           0      10,605      engine-signoff
slice, outline at 53%       7ef80d9     finish, GDS      29.4         0.0        12.3       0           0      7,015       slice-signoff
slice, closing sign-off     7ef80d9     sign-off         34.6         0.0        12.1       0           0      -           slice-signoff
engine, sixth route         7ef80d9     ECO (routed)     2.6          0.0        15.3       0           0      -           engine-ir-grid
engine, band retuned        7ef80d9     ECO (routed)     3.7          0.0        15.3       0           0      10,756      engine-band
slice, closing rebuilt      7ef80d9     sign-off         34.6         0.0        12.1       0           0      -           slice-signoff
engine, closing layout      7ef80d9     sign-off --only  -3.1         -3.1       11.9       0           0      10,740      engine-signoff
slice, north budget 485     7ef80d9     finish, GDS      25.7         0.0        12.4       0           0      7,045       slice-signoff
slice, sign-off at dfcceb2  7ef80d9     sign-off         26.6         0.0        12.2       0           0      -           slice-signoff
engine, on that slice       7ef80d9     finish, GDS      28.3         0.0        15.1       0           0      10,593      engine-signoff
engine, whole run 1435c10   7ef80d9     sign-off, open   28.0         0.0        15.5       0           0      -           engine-signoff
slice, whole run 117b9b0    7ef80d9     sign-off         26.6         0.0        12.2       0           0      -           slice-signoff
engine, whole run 673e890   7ef80d9     sign-off         25.3         0.0        15.3       0           0      -           engine-signoff
slice, release 0f49fc4      7ef80d9     sign-off         26.6         0.0        12.2       0           0      -           release-1.0
engine, release 0f49fc4     7ef80d9     sign-off         25.3         0.0        15.3       0           0      -           release-1.0
slice, repairs at abbe1a4   abbe1a4     sign-off, trial  41.3         0.0        10.6       0           0      -           repairs
slice, repairs route        626d276     finish, GDS      22.5         0.0        12.6       0           0      7,108       repairs
engine, repairs route       626d276     finish, GDS      33.5         0.0        12.8       0           0      11,480      repairs
slice, whole run 76bceb0    626d276     sign-off         27.1         0.0        12.6       0           0      -           repairs
engine, subset 76bceb0      626d276     sign-off --only  30.5         0.0        9.4        0           -      -           repairs
engine, ir 76bceb0          626d276     sign-off --only  -            -          -          -           -      -           repairs
engine, whole run 76bceb0    626d276     sign-off         30.5         0.0        9.4        0           0      -           repairs
engine, bumps 76bceb0       626d276     sign-off --only  -            -          -          -           -      -           repairs
slice, second repairs       6739942     finish, GDS      21.2         0.0        12.3       0           0      7,129       repairs-second
engine, ECO margin 15       6739942     finish, GDS      5.0          0.0        11.5       0           0      11,019      repairs-second
engine, second repairs      6739942     finish, GDS      32.1         0.0        11.5       0           0      11,019      repairs-second
slice, whole run 840f72e    6739942     sign-off         25.8         0.0        12.2       0           0      -           repairs-second
engine, whole run 840f72e   6739942     sign-off         35.4         0.0        10.3       0           0      -           repairs-second
slice, third repairs 53%    4269e5a     finish, GDS      31.4         0.0        12.0       0           0      7,452       repairs-third
engine, third repairs 53%   4269e5a     finish, GDS      22.6         0.0        -          0           0      11,126      repairs-third
slice, whole run 4269e5a    4269e5a     sign-off, fail   38.5         0.0        11.9       0           0      -           repairs-third
slice, third repairs        4269e5a     finish, GDS      34.8         0.0        12.0       0           0      7,418       repairs-third
engine, third repairs       4269e5a     finish, GDS      27.8         0.0        15.0       0           0      10,894      repairs-third
engine, whole run 9669713   4269e5a     sign-off, fail   24.5         0.0        13.1       0           0      -           repairs-third
slice, whole run 9669713    4269e5a     sign-off         41.1         0.0        11.9       0           0      -           repairs-third
engine, whole run a326d04   4269e5a     sign-off         24.5         0.0        13.1       0           0      -           repairs-third
engine, bumps 105c097       4269e5a     sign-off --only  -            -          -          -           -      -           repairs-third
slice, fourth repairs       80fb0b5     finish, GDS      25.6         0.0        11.8       0           0      7,408       repairs-fourth
engine, fourth repairs      80fb0b5     finish, GDS      18.2         0.0        14.6       0           0      11,268      repairs-fourth
slice, whole run 34e05bb    80fb0b5     sign-off         31.6         0.0        11.6       0           0      -           repairs-fourth
engine, whole run 34e05bb   80fb0b5     sign-off, fail   11.6         -          12.3       -           -      -           repairs-fourth
==========================  ==========  ===============  ===========  =========  =========  ==========  =====  ==========  ====================

The slice's trial whole run at abbe1a4 ended SIGNOFF FAIL on gatesim, mutants and record
(``repairs``). The slice's whole run at 4269e5a failed on its die goal, and the engine's at
9669713 on ``levels``, as it ran before the slice's; the slice's at 9669713 and the engine's
at a326d04 are SIGNOFF PASS (``repairs-third``). The engine's whole run at 34e05bb failed on its mutant bar (25 of 30) and had not ended when the records were written; its setup and hold are the worst in its slack check's reports (``repairs-fourth``). The engine's subset and ir rows at 76bceb0 are its slack and electrical checks
and its ir and power checks alone, and its whole run there is SIGNOFF PASS. The bumps rows are
the power and ir checks fed at bump points (``make bump-ir``), which miss the top's 1.5%.
The engine's whole run at 1435c10 was stopped before its verdict, so its
stage reads "sign-off, open"; the whole runs at 117b9b0 and 673e890 and the release runs at 0f49fc4 (``signoff run --release`` from a clean checkout) are all SIGNOFF PASS. The slice's DRC count is the router's rule check on the finished layout. The first route's one
M4 spacing fault, between the supply bars of the wheel and the descriptors, was fixed in the
floorplan, and the second route has none. The sign-off subset is ``signoff run --only slack,electrical,clocks,placement,routing``
on the routed slice; whole sign-off runs of both levels are recorded in ``slice-signoff`` and
``engine-signoff``.
