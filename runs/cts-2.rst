cts-2: stitching, trunk and repair on place-3
=============================================

``make stitch`` cut the 29,926 scan flops of place-3 into 45 chains of 662
to 667 flops on ``clk`` and one of 132 on ``hclk``. ``make cts`` then
buffered the ports, built the 16-tap trunk and the trees below it, hung the
upsized clock gates and the SRAMs, and repaired setup and hold at SS and FF.
The run was made twice.

In the first run the chains kept their placement order, and 19,291
endpoints missed hold after the tree, most of them shift paths from an
early-clocked flop into a late-clocked neighbour. Hold repair inserted
21,067 buffers and still left -172.5 ps. In the second run each chain is
reordered by clock arrival after the tree, latest first, which removes the
skew from the shift paths. Hold repair still found 17,023 endpoints, now
mostly functional paths between branches of the tree, and the reordered
chain ends left long unbuffered wires to the ``scan_out`` buffers, which the
tree stage's ``repair_timing`` does not mend::

    [INFO RSZ-0046] Found 17023 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17734 hold buffers.
    worst slack max -525.01
    worst slack min -153.47
    Design area 41638 um^2 59% utilization.

``scripts/check_clock_tree.py`` on the result::

    check_clock_tree: clk: 29808 sinks, arrival min 288.9 max 568.8 mean 441.8 ps, skew 279.9 ps, insertion delay 568.8 ps
    check_clock_tree: hclk: 132 sinks, arrival min 113.7 max 117.6 mean 114.9 ps, skew 3.9 ps, insertion delay 117.6 ps

==========================  ===============  ===============
Figure                      first run        second run
==========================  ===============  ===============
hold endpoints found        19,291           17,023
hold buffers inserted       21,067           17,734
setup WNS after repair      -90.5 ps         -525.0 ps
hold WNS after repair       -172.5 ps        -153.5 ps
area, utilization           41,880 um2, 59%  41,638 um2, 59%
stage time                  2,235 s          1,810 s
==========================  ===============  ===============

``scripts/check_slvt.py`` counted 11,186 SLVT cells of 148,687, 7.5%. The
insertion delay is over the 350 ps limit and stays listed. The setup miss of
the second run is the ``scan_out`` paths, left to ``repair_design`` at global
route. The spread between branches, not the chain order, is what drives
the hold repair, so the next step is a tree whose gated and ungated
branches arrive together.
