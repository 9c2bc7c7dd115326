grt-12: detours of a starved global route
=========================================

Run grt-11 left the global route stage with setup at -1,456 ps before its
repair, on paths into ``tables.core_rdata``, and with a second route that
did not converge. This record finds the cause in the first route itself
and gives the stage's result with the fix, on the same ``cts.odb`` of the
present RTL.

Cause
-----

Two probes read the database of a first global route (the probe of
grt-11, with ``ROUTE_ADJUSTMENTS`` at M2 0.5, M4 0.25), timed at SS only.
On placement estimates the worst setup slack was -119.46 ps. On the
route's parasitics read back from SPEF it was -1,565.44 ps, and on the
route's own parasitics, estimated from the stored guides without any
SPEF, -1,577.13 ps. The read-back SPEF therefore is not the cause. The
route's wires are.

The worst path gets most of its delay in two wires::

    12  112.6   43.4   40.1  111.4 v place19022/Y (BUFx6f_ASAP7_75t_SL)
              1832.8  611.6  722.9 v _139675_/A (NAND2x1_ASAP7_75t_SL)
     1   78.0  641.7  142.4 1718.9 ^ _142191_/Y (OA211x2_ASAP7_75t_R)
              1301.9  417.0 2135.9 ^ _142199_/A (AND4x1_ASAP7_75t_SL)

A net of one load carries 78 fF, about 430 um of wire, and a net of
twelve loads 112.6 fF. The first route had needed 34 to 40 rip-up
iterations to clear its overflow. A route that needed 16 (below) left a
tenth of the delay, so the detours come from the rip-up iterations. The overflow lay in the horizontal direction, 280 edges
of one or two tracks, almost all in x 60 to 140 um and y 0 to 40 um. That
is the band under the south row of banks, which carries the east-west
traffic of the register-read corner, the core tables and the taps of the
tree. The horizontal layers M2 and M4 held back half and a quarter of
their tracks there.

Trials of the first route
-------------------------

Each trial routed the same ``cts.odb`` once, with four threads, and timed
it on the route's own parasitics.

=====================================  ==========  =========  ============  ===========  ==========
Variant                                Iterations  Runtime    Overflow      WNS (ps)     TNS (ns)
=====================================  ==========  =========  ============  ===========  ==========
M2 0.5, M4 0.25 (grt-11 probe)         40          44 min     0             -1,577.13    -747.5
M2 0.4, M4 0.2                         16          14 min     0             -242.71      -57.6
As grt-11, with ``-use_cugr``          n/a         2 min      19,610        -4,830.16    -4,211.3
=====================================  ==========  =========  ============  ===========  ==========

The router's demand fell from 3.07 to 2.86 million track units. The
other global router left 30,258 nets over capacity and is not used.

Fix and result
--------------

``ROUTE_ADJUSTMENTS`` now holds back 0.4 of M2 and 0.2 of M4. M3, the
pin-access layer, keeps 0.4, and M5 to M7 are unchanged. The stage then
ran on the same ``cts.odb`` as part of ``make route``, with eight
threads, in 34 minutes::

    [INFO GRT-0303] Global routing runtime = 00:13:15
    [INFO RSZ-0034] Found 308 slew violations.
    [INFO RSZ-0038] Inserted 340 buffers in 296 nets.
           0* | ... | -105.633 |   -14083.6 |   -11451.8 |    813 | tables.core_rdata\[6\]_reg/D
        final | ... |  -70.056 |   -12341.9 |    -1473.9 |     86 | ldpc_out.out_gate.gate_clone_13/ENA
    [INFO RSZ-0032] Inserted 829 hold buffers.

===============================  ==============  ==============
Step                             grt-11          grt-12
===============================  ==============  ==============
first route                      41.7 min        13.3 min
slew misses at design repair     710             308
setup before repair              -1,456.0 ps     -105.6 ps
setup after repair               -135.1 ps       -70.1 ps
hold buffers                     1,203           829
second route                     stopped         8.1 min
setup at the end, SS             not reached     -283.13 ps
hold at the end, FF              not reached     -0.82 ps
===============================  ==============  ==============

The first route gave the same demand as the four-thread trial, 2,858,509
track units. The second route needed 15 rip-up iterations and ended
without overflow, at 1,941,165 um of wire. Setup then fell from -70.1 ps
after the repair to -283.13 ps (TNS -17.18 ns). The worst paths lie on the
register-read crossing into ``tables.core_rdata``, whose budget is 943 ps.
One repeater on that path, ``place14138`` (BUFx6f), takes 327.12 ps on
its new wire. The worst setup path within ``clk`` reads -63.40 ps. The
repairs saw the first route's wires and the second route laid some nets
out anew, so the timing ECO on the extracted design is what repairs the
rest.

Not checked
-----------

The trials timed setup at SS only and ran no repair. Whether the detailed
router copes with the denser guides on M2 and M4 is measured by the route
stage of the run that follows.
