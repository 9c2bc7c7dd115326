grt-13: repair after the second global route
============================================

The global route stage repairs setup on the first route's parasitics and
then routes every net again. In grt-12 that second route laid some
repaired nets out anew, and setup fell from -70.1 to -283.13 ps on the
register-read crossing into ``tables.core_rdata``. This record compares
two repairs after the second route. Both probes ran on grt-12's
``grt.odb`` with four threads.

Probes
------

The first probe routed the database again as the second route does, which
gave the same -283.13 ps, read the route's parasitics back from SPEF
(-272.22 ps) and repaired setup between ``global_route
-start_incremental`` and ``-end_incremental``. The repair resized 366
cells, 361 of them by threshold, and reached -69.16 ps on the read-back
parasitics. The incremental route then rerouted the nets of every resized
cell, and the stage's own estimate read -225.95 ps at the end::

    final |       0 |     366 |        0 |      0 |     3 |    +0.0% |  -69.156 | ...
    worst slack max -225.95

The second probe read the same SPEF and allowed threshold swaps only,
which keep each cell's footprint and pins, so the guides stay valid and no
net needs routing again::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    final |       0 |     304 |        0 |      0 |     0 |    +0.0% | -159.440 |   -14237.0 |    -3957.2 |    532 | tables.core_rdata\[24\]_reg/D
    [INFO RSZ-0051] Resized 304 instances: 0 up, 0 up match, 0 down, 304 VT

=========================  ==============  ==============  ===============
Setup at SS                before repair   after repair    after reroute
=========================  ==============  ==============  ===============
incremental repair         -272.22 ps      -69.16 ps       -225.95 ps
threshold swap only        -272.22 ps      -159.44 ps      not rerouted
=========================  ==============  ==============  ===============

Fix
---

``flow/grt.tcl`` now swaps thresholds on the read-back parasitics of the
second route, with every other move of setup repair turned off. A first
trial that left size-up and pin swaps on moved 31 cells up in size, which
would need their nets routed again.

Not checked
-----------

Hold was not repaired or read after the swap in the probes, and the
swapped cells raise leakage. The worst paths left are the register-read
crossing's long repeater nets, which a swap cannot speed up.
