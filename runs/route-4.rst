route-4: detailed route of the row-channel floorplan
====================================================

The grt-8 database went through five passes of the detailed router
(``ROUTE_ITERATIONS`` 4, 14 threads) at commit ``63f1c7f``, in the
release build of ``make signoff`` from a clean checkout. It holds the RTL
with the registered ``harq_ld_ready`` (synth-8), the floorplan with 10.8 um
row channels between the banks of each column (grt-7), the cts-6 tree and
the hold repair at global route (grt-8). The ECO stage was off
(``ECO_ROUNDS`` 0).

Results
-------

The router's passes left these violations::

    [INFO DRT-0199]   Number of violations = 67098.
    [INFO DRT-0199]   Number of violations = 16794.
    [INFO DRT-0199]   Number of violations = 14913.
    [INFO DRT-0199]   Number of violations = 1729.
    [INFO DRT-0199]   Number of violations = 444.

=============================  ======================  ======================
Item                           route-3                 route-4
=============================  ======================  ======================
Violations after pass 1        67,227                  67,098
Violations after pass 5        822                     444
Wire                           1,619,102 um            1,547,072 um
M3 / M5 wire                   493,449 / 363,075 um    457,557 / 355,697 um
Vias                           1,579,042               1,551,323
Stage time                     4,118 s                 4,140 s
Peak memory                    42.4 GB                 43.8 GB
=============================  ======================  ======================

Of the 444 violations, 211 are M2 end-of-line keep-outs, 84 corner
spacing, 66 shorts, 41 end-of-line spacing, 37 metal spacing and 5 cut
spacing. 289 lie on M2, 109 on M3, 39 on M4, 2 on M5 and 5 on V3. The
south end of bank column B, where route-3 left 759 of its markers, now
holds few of them: 329 of the 444 lie in one box at the south-west
corner, between x 21 and 53 um and y 7 and 39 um, south of column A's
lowest bank and the channel east of it, where the placement is densest in
the layout picture.

Not checked
-----------

What crowds the south-west corner (cell density, the south edge's scan
and fabric pins, or the clock port's tree) was not read from the
database in this run, so no fix for it is in place.

The sign-off run of this build did not finish, since the machine that held
the build was replaced while it ran, and its database is lost. The figures
above come from the stage's log as the run printed it.
