grt-5: bank read data merged in each crossbar channel
=====================================================

grt-4 found the global route overflowing over bank columns B and C, with
bank ``read_data`` nets on nearly every marker. Each of the twelve banks
sent its 128-bit read bus to three AND-OR selects (the combiner and the two
formatter fetches), and flat synthesis built each select as one tree over
all twelve banks. A netlist count of the cells where data of the west
channel's banks (0 to 5) first meets data of the east channel's banks
(6 to 11) found 1,421 such cells spread over the read cones, so the buses
of every bank ran to the spine and across the columns.

Change
------

``rdm_arbiter`` now ORs each channel's six banks into one partial bus for
each read port, and merges the two channels' partial buses afterwards. The
partial buses carry the ``keep`` attribute, since without it ABC folded the
two levels back into one tree (1,479 meeting cells, 86 more cells in all).
With it the netlist has exactly 384 meeting cells, one for each bit of the
three ports, and 1,838 more cells than synth-5.

Congestion maps
---------------

Both placements use the flow's committed settings (the second one on four
threads), and each map is ``global_route -congestion_iterations 2`` at the
platform's 0.25 adjustment on M2 to M7, a scratch script that is not part
of the flow.

=========================  ==============  ==================
Figure                     synth-5 RTL     channel merge
=========================  ==============  ==================
M2 overflow                112             29
M4 overflow                1,334           289
M6 overflow                722             17
Total overflow             2,168           335
markers with read_data     1,698           0
setup WNS at placement     -66.86 ps       -78.93 ps
setup TNS at placement     -130.10 ps      -2,667 ps
setup WNS on the map       -59.64 ps       -73.45 ps
=========================  ==============  ==================

The remaining overflow lies between x 60 and 100 um, on the east edge of
channel 1, over column B and in the spine. Its markers carry unnamed logic
nets and the fronthaul bus (``passthru.west_data``), which crosses the die
on M6 by plan.

The worse setup figures come from the longer read path through two OR
levels and the extra placement spread. They were judged acceptable against
the halving of the wires over the columns.

Not run on these maps: the clock tree and repair stages.

Global route of the old netlist
-------------------------------

Beside the maps, ``make grt`` ran on the clock-tree database of cts-5a
(synth-5 RTL, before the SRAM clock buffers), with the flow's committed
adjustments and the step times that ``flow/grt.tcl`` now prints::

    grt: pin access at 21:36:33
    grt: global route at 21:42:56
    grt: design repair at 22:00:57
    grt: setup repair at 22:06:49
    grt: hold repair at 22:13:33

Global route needed 24 extra iterations and ended with no overflow.
Setup repair ended at -234.69 ps with 5,201 failing endpoints, 93 ps worse
than after the tree. Hold repair then found 2,666 failing endpoints, the
worst at -282.03 ps on a shift path into ``combiner.add_old[112]_reg``,
and had not finished its first iteration after 35 minutes, so the run was
stopped. On the same database a quick global route without repair read
hold at -46.43 ps, on a path into the arbiter's slot registers, whose
clock comes through a leaf buffer of 112.89 ps at FF. Hold repair has
therefore left the global-route stage; it stays after the tree and in the
ECO on the extracted routed design.
