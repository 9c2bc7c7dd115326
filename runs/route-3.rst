route-3: five passes of the detailed router on the cts-6 tree
=============================================================

The synth-7 netlist went from the cts-6 clock tree through global route
(run grt-6) and five passes of the detailed router, at commit ``9757cdf``,
on 14 threads. The ECO stage was off, so ``final.odb`` is the routed
database with its fill.

Global route
------------

Global route at the adjustments of route-2 ended with no overflow. Its
setup repair left -301.23 ps, from a handful of nets that the global router
took around the SRAM columns. The worst, ``_080860_``, joins two cells 69 um
apart across bank columns B and C, and its guides run 565 um, north of the
banks and back through the east channel. Its driver then sees 84 fF::

     1   83.95  715.61  110.90  845.75 v _122270_/Y (AO221x1_ASAP7_75t_SL)
     1   14.81  117.07  680.38 1526.12 v _122272_/Y (OR2x2_ASAP7_75t_SL)

Over the banks only M6 runs east to west, and 1,266 nets have guides longer
than twice their bounding box plus 50 um.

=========================  ==============  ==============
Figure                     route-2 (2nd)   grt-6
=========================  ==============  ==============
overflow                   0               0
setup WNS                  -236.66 ps      -301.23 ps
setup TNS                  -134,327 ps     -3,221 ps
hold WNS, not repaired     -457.76 ps      -58.00 ps
usage M2 / M3              n/a             38.6% / 55.8%
stage time                 3,350 s         1,362 s
=========================  ==============  ==============

Detailed route
--------------

Each pass took less time than the first pass of route-2, and the fourth
and fifth passes brought the count to 822:

=====  ===========  ==========
Pass   Violations   Time
=====  ===========  ==========
0      67,227       17.2 min
1      18,728       20.1 min
2      16,701       13.8 min
3      2,110        7.9 min
4      822          3.1 min
=====  ===========  ==========

The stage took 4,118 s with a peak of 42.4 GB, and wrote 1,619,102 um of
wire (M3 493,449 um, M5 363,075 um) and 1,579,042 vias. The first pass of
the second build of route-2 had left 80,092 violations. The cts-6 tree put
2,672 hold buffers in place of 12,193, which leaves the rows less crowded.

Not checked
-----------

The timing ECO was tried twice on this database, outside ``make``. With
one round of ``flow/eco.tcl`` as committed, it stopped in its setup repair
with RSZ-0074, since the global route of ``_015720_``, a net that the repair had
just changed, reached only one of its five pins. Its hold repair had reported
2.01 ps after inserting three buffers, yet 4,467 nets had changed pins or
places afterwards, which was not explained. A second trial without the
setup repair reached the detailed router and was stopped there, to free
memory for the sign-off run. The routed database therefore went to
sign-off without an ECO (run signoff-2).

A third trial, after the sign-off run, put ``repair_design`` ahead of the
hold repair and left out the setup repair. It inserted 37 buffers in 48
nets, after which setup read -150.21 ps with the changed nets on
global-route parasitics, and then 2,652 hold buffers. Its detailed route
stopped in the first pass with DRT-1231, a scan enable pin
(``ldpc_out.skid_llr[113]_reg/SE``) without an access point. Whether the
repair had changed that net was not checked.

A fourth trial started from that trial's repaired database, took the
wires off the net at that pin and ran the router again. Its first two
passes left 11,752 and 2,326 violations, and the third stopped with
DRT-1231 at a scan input (``turbo_out.band_half[0].band_stream[0].inner[1679]_reg/SI``).
A script that takes the wires off such a net and routes again restarts the
router's passes each time, so the ECO needs the pins without access found
before its detailed route.

A later reading of the two databases (``openroad -python``, instance
boxes and row neighbours) found ``ldpc_out.skid_llr[113]_reg`` at the
same place, in the same orientation (MX at 175.338, 338.85 um) and between
the same two flops in the routed database and in the ECO's database before
its route. The lost access point therefore did not come from the ECO's
placement of that cell or its neighbours. What covered it, a new wire of
another net or the router's own pin access on a database that already
holds routes, was not found.
