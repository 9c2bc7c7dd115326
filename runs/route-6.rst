route-6: clock trunk of legal widths
====================================

In signoff-5 the clock trunk ran under a rule of double width, 0.048 um on
M4 and M5 and 0.064 um on M6 and M7. The kit's width tables allow only
0.024, 0.12 and 0.216 um and up on M4 and M5, and 0.032, 0.16 and 0.288 um
and up on M6 and M7, and every routing layer takes only rectangles. The
trunk's wires gave 1,431 of the router's 1,979 violations and six DRC
rules (M4.W.3, M4.AUX.3, M5.AUX.3, M5.W.3, M6.W.3, M7.W.3). This run
takes the second width of each table instead.

What ran
--------

``cts.odb`` of signoff-5 was read, the 150 nets under ``clock_trunk`` were
moved to a new rule, and the design was written to a separate build::

    create_ndr -name clock_trunk_legal -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16} -spacing {M4 0.072 M5 0.072 M6 0.072 M7 0.072}
    trunk: 150 nets moved to clock_trunk_legal

``flow/grt.tcl`` and ``flow/route.tcl`` of commit ``cb576a3`` then ran on
it with the flow's settings, global route on 8 threads and the detailed
router on 14, alone on the machine. The spacing of 0.072 um is the kit's
spacing for wires wider than 0.025 um on M4 and M5 and 0.033 um on M6 and
M7.

Results
-------

Global route ended without overflow::

    [INFO RSZ-0032] Inserted 202 hold buffers.
    worst slack max -24.75
    worst slack min 9.90
    tns max -206.18

The router's passes left::

    [INFO DRT-0199]   Number of violations = 76660.
    [INFO DRT-0199]   Number of violations = 19562.
    [INFO DRT-0199]   Number of violations = 17179.
    [INFO DRT-0199]   Number of violations = 2675.
    [INFO DRT-0199]   Number of violations = 995.

=============================  ==================  ==================
Item                           signoff-5, double   route-6, legal
                               width               widths
=============================  ==================  ==================
Setup at global route, SS      -23.28 ps           -24.75 ps
Hold at global route, FF       +10.05 ps           +9.90 ps
Hold buffers at global route   367                 202
Violations after pass 1        82,377              76,660
Violations after pass 5        1,979               995
On trunk nets                  1,431               206
``Rect Only`` on trunk nets    1,366 (M4 to M6)    177 (M4)
Other violations               548                 789
Other, x 5 to 60, y 0 to 50    406                 688
um
Insertion delay, SS,           395.2 ps            406.3 ps
extracted
Clock skew over the sinks      104.0 ps            121.9 ps
Peak memory of the router      not recorded        43.6 GB
Route time                     4,524 s             4,956 s
=============================  ==================  ==================

The legal rule takes the trunk's violations from 1,431 to 206. Of these,
177 are still ``Rect Only`` on M4, where the wide wire meets the default
width of its vias and pin stubs. The other violations went from 548 to
789, nearly all of the change in the south-west corner by the core
tables' register read, which the trunk rule does not touch. The count
there moves between runs with the route itself (321 in the release, 406
in signoff-5, 688 here), so that corner remains the main cause of the
routing, DRC and LVS misses.

Both routed databases were then extracted by ``flow/extract.tcl`` and
measured by ``scripts/check_clock_tree.py`` with that SPEF. The double
width gives the 395.2 ps that ``make signoff`` measured on the hand-off
SPEF, and the legal widths give::

    check_clock_tree: clk: 30110 sinks, arrival min 284.4 max 406.3 mean 339.9 ps, skew 121.9 ps, insertion delay 406.3 ps

The wider wire carries more capacitance, so the trunk is 11 ps slower
than at double width, though still 70 ps faster than the release's tree.

The flow now takes these widths (``CLOCK_TRUNK_WIDTH`` and
``CLOCK_TRUNK_SPACING`` in ``flow/settings.mk``).

Not checked
-----------

Sign-off did not run on this database, so its clock slew, port skew,
slack, DRC and LVS are not known. Which vias and
stubs give the 177 ``Rect Only`` markers on M4 was not traced.
