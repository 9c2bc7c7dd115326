route-1: detailed route of grt-3
================================

``make grt`` with the flow's present settings ran to the end on the
clock-tree database of cts-4 (run grt-3). It took 7,134 s, left no
overflow, repaired setup and hold on global-route parasitics and filled the
rows::

    Total         10238942       2867656           28.01%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 2948 hold buffers.
    worst slack max -210.14
    worst slack min -16.54
    tns max -24354.13
    Design area 41328 um^2 54% utilization.
    [INFO DPL-0001] Placed 211794 filler instances.

Sign-off's netlist checks structure, crossings and gatesim were run on
the grt-3 database through a scratch configuration with ``--only``, with
the bench of bench-3. All three pass, gatesim with 24 of 24 items in
625 s.

``make route`` then ran three times on that database. No routed database
came of it.

Router crash
------------

The first start stopped at once on the old layer flags of
``detailed_route`` (DRT-0509). The layers are now set only with
``set_routing_layers``. The second start crashed in track assignment
(signal 11 in ``FlexTAWorker::initFixedObjs``) after 25 minutes of set-up
and pin access. A design of five cells with the block's power grid, built
from the run-time kit, showed the same crash in seconds, and none without
the M7 straps or with the kit's full stack. The run-time kit keeps V9 and
the pad layer after M8 and M9 are taken out, so the cut above M7 has no via
left. The route stage now gives V9 a default via over M7, which the router
never places, since signals stop at M7. The small design then routed
clean.

Detailed route
--------------

The third start ran on 14 threads. Pin access took 10.5 minutes and track
assignment one. The first pass of the detailed router took 97 minutes and
left 79,985 violations, with a peak of 45.4 GB, close to the machine's
47 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing    1239   1391      0   8646      0   3803      0    236      0     23      0     15
    CutSpcTbl            0      0      0      0    598      0   1190      0     55      0     56      0
    EOL                  0   2995      0   1201      0    348      0     67      0     26      0      4
    Metal Spacing        1   1642      0   6197      0   1125      0    852      0    120      0     95
    Recheck             40   7527      0   4854      0   1531      0    502      0    116      0     14
    Short                0   5368    280   3030    107    804    168   1191     21    104     11     47
    eolKeepOut           0  16549      0   3579      0   1665      0    429      0    105      0     18

=======  ===================  ==================
Layer    Wire (um), pass 0    Global route usage
=======  ===================  ==================
M2       254,869              34.9%
M3       674,338              51.5%
M4       234,759              19.2%
M5       269,064              25.6%
M6       164,640              19.7%
M7       62,782               7.2%
=======  ===================  ==================

The second pass went at 11.7 minutes for each tenth of the die, about two
hours a pass, with more passes to come. It was stopped at a tenth of the
way, since it could not end in the time left.

Cause
-----

Nine in ten violations lie on M2 and M3, and M3 carries 41% of the wire.
The global route reached no overflow only after its layer adjustments
were lowered to 0.3 on M2, 0.15 on M3 and 0.1 above (grt-2), below the
platform's 0.25. It therefore plans more M2 and M3 than the detailed
router can use among the cells' pins. The congestion comes from the
arbiter's crossbar nets over bank columns B and C (grt-2), and from the
cell count itself (146,295 instances before fill, against about 50,000
planned). Placement packs to a target density of 0.62 against a
utilization near 51%, which leaves dense clusters.

Next
----

- Cut the cell count, the crossbar first.
- Route globally with the platform's adjustments or more on M2 and M3,
  and judge the result at global route by its overflow.
- Place to a density nearer the utilization.
- Give the detailed router fewer passes in a first run, so that a
  database with its violations is written in any case.

Not run: the routed database, the ECO, the GDS, the views and the
sign-off of a routed design.
