grt-1: global route of cts-2 stops
==================================

``make grt`` on the database of cts-2 stopped in FastRoute right after the
resource analysis, before any net was routed::

    [INFO GRT-0019] Found 3085 clock nets.
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (222, 72) usage=3623 limit=3400

Pin access alone took 13 minutes on 8 threads (545,461 cell pins). Three
trials of global route alone followed on the same database, each with pin
access again on 5 threads:

================================  =========================================
Trial                             Result
================================  =========================================
adjustments 0.25 on every layer   GRT-0229 at (222, 72), usage 3,623
no adjustment                     GRT-0229 at (222, 73), usage 3,825
CUGR, adjustments of the flow     routed, 43,135 nets with overflow, total
                                  wire overflow 25,474, bottleneck on the
                                  fourth layer at (162, 597)
================================  =========================================

CUGR's total wire length was 2,408 mm, about 41% of the usable track length
of M2 to M7 over the core by a rough count of tracks, so the design does
not overflow as a whole. The
misses sit in hot spots. The FastRoute edge lies near the pin edge of the
south bank of column C, and CUGR's bottleneck lies in the spine at the
north end. cts-2 also left 17,734 hold buffers in clumps of up to 419 in a
10 um square near the south-west banks, because the tree's branches arrive
up to 280 ps apart. Detailed routing, GDS, views and the sign-off of a
routed database were therefore not run.

A fourth trial routed the placed database of place-3, before stitching,
the tree and hold repair, with the flow's adjustments. FastRoute passed the
point where the tree's database stopped, finished its first routing passes
with overflow left, and was still in its overflow iterations (18 of 50,
after about 25 minutes) when it was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 18/50

So the placement itself is congested in places, and the tree stage makes it
worse. Its congestion map was not drawn.

The next run needs, in this order: a tree whose gated and ungated branches
arrive together, so that hold repair adds hundreds of buffers rather than
thousands; a look at the congestion map around the SRAM pin edges and the
spine; and fewer cells (``cell_count`` in ``signoff/pending``).

scan-1
------

The netlist of cts-2, with its clock tree, port buffers, hold buffers and
the chains reordered by clock arrival, was written from ``cts.odb`` and run
through ``scripts/scan_shift.sh`` with ``scan_chains_cts.txt``::

    scan_shift: 46 chains of 132 to 663 flops, 29926 in all
    scan_shift: PASS, 46 chains shift with the lengths and polarities of build/flow/scan_chains_cts.txt

This is a zero-delay check of the connections. Shift timing is left to the
``shift`` mode of sign-off, which has not been run on this database.
