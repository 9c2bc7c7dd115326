grt-11: design repair on the global route's own parasitics
==========================================================

The first ``make signoff`` of the mended RTL, from a clean checkout of
commit ``fdb35ba``, ran from
synthesis through the clock tree and then stopped making progress in the
global route stage's design repair. This record gives the cause and the
fix, which a probe on the same clock-tree database measured.

Cause
-----

The stage routes globally, estimates parasitics from that route, and runs
``repair_design``. The first global route needed 34 extra rip-up
iterations to reach no overflow::

    [INFO GRT-0303] Global routing runtime = 00:35:56
    grt: design repair at 17:52:48
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    112377

No further progress line came in 147 minutes, at about one core of load,
and the make was stopped. Stack samples of the process showed the same
chain each time: ``RepairDesign::makeRepeater``, ``resizeToTargetSlew``,
``EstimateParasitics::ensureWireParasitic``,
``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::run``, inside
maze routing or the overflow count over the whole grid. With parasitics
taken from the global route, every repeater reroutes its net on the
congested grid before the next one is sized. Hold repair had stalled the
same way in run grt-8, and the stage already wrote the route's parasitics
as SPEF and read them back for it.

Fix
---

Design repair and setup repair now work on the same read-back parasitics
as hold repair. The nets that a repair changes are estimated from
placement, and the second global route of the stage routes them all
again. A probe ran the stage's steps up to setup repair on the same
``cts.odb`` with four threads. Its global route needed 40 extra iterations
and 44 minutes, and then::

    grt: read spef at 20:05:38
    grt: design repair at 20:07:03
    [INFO RSZ-0034] Found 745 slew violations.
    [INFO RSZ-0036] Found 67 capacitance violations.
    [INFO RSZ-0038] Inserted 543 buffers in 741 nets.
    grt: setup repair at 20:08:03
    [INFO RSZ-0094] Found 1780 endpoints with setup violations.
    grt: report at 20:11:02
    worst slack max -62.63
    tns max -424.01

=============================  ==================  ==================
Step                           Route parasitics    Read-back SPEF
=============================  ==================  ==================
design repair                  stopped after       1 minute
                               147 minutes
setup repair                   not reached         3 minutes,
                                                   -62.63 ps
=============================  ==================  ==================

Stage with the fix
------------------

``make signoff`` then ran the stage again from the same ``cts.odb``. The
repairs took six minutes in all, but setup repair began far worse than
after the tree and the second global route did not converge::

    [INFO RSZ-0038] Inserted 530 buffers in 702 nets.
           0* | ... | -1455.985 |   -80596.5 |  -388392.6 |   2071 | tables.core_rdata\[18\]_reg/D
        final | ... |  -135.100 |   -14275.9 |     -564.1 |     29 | tables.core_rdata\[10\]_reg/D
    [INFO RSZ-0032] Inserted 1203 hold buffers.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_node_42_net

===============================  ===============  ===============
Figure                           After the tree   Global route
===============================  ===============  ===============
slew misses repaired             259 nets         702 nets
setup before repair              -313.3 ps        -1,456.0 ps
setup after repair               -85.7 ps         -135.1 ps
hold buffers                     3,026            1,203
===============================  ===============  ===============

The second global route ran 50 extra iterations without reaching zero
overflow, took the trunk rule off ``clock_node_42_net``, and was in its
next series of iterations when the session ended the run, 48 minutes
after it started. No ``grt.odb`` was written.

Not checked
-----------

The cause of the -1,456 ps paths into ``tables.core_rdata`` is not known.
One suspect is that a net which design repair splits keeps the read-back
parasitics of its whole routed length, where the repair should see only
the part up to its new buffer. Another is the 710 slew misses themselves,
more than any earlier run found at global route. Neither has been probed.
The probe above stopped after setup repair, so its -62.63 ps and this
run's -135.1 ps differ in thread count and route, and both mix routed and
estimated parasitics. The count of 745 slew misses comes from the
read-back parasitics. The stopped run never reported its own count.
