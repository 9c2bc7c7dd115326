route-7: the trunk routed from its own guides
=============================================

This run takes the flow of commit ``d6574c2`` from global route through
the detailed route and the ECO's repairs, in the working build, with the
tree database of grt-10. The trunk's detailed route now follows guides
from a global route of the trunk alone on M5 to M7 (``flow/trunk_guides.tcl``),
and the ECO reads the constraints again after the SPEF. The ECO's second
detailed route was stopped part way to free the memory for other work, so
the run has no sign-off figures.

The trunk after detailed routing
--------------------------------

The routed database and the route stage's own extraction were read at SS,
as for signoff-7's routed database, and each trunk net was timed from its
driver to its latest load::

    net clock_node_86_net  clock_trunk  drvY 246.7  wire 19.7 to sram_clock_buffer_9  slew 73.5
    net clock_node_1_net   clock_trunk  drvY 102.6  wire 48.6 to clock_node_113       slew 150.8
    net clock_node_0_net   clock_trunk  drvY  35.2  wire 28.4 to clock_node_1         slew 86.7

``clock_node_86_net`` now runs 174 um on M5 and 119 um on M6, with under
2 um on each of M2, M3 and M4. ``scripts/check_clock_tree.py`` was run on
the routed database with that extraction, before the ECO::

    check_clock_tree: clk: 30110 sinks, arrival min 271.8 max 370.7 mean 332.8 ps, skew 98.9 ps, insertion delay 370.7 ps

=================================  ====================  ====================
Routed database, before the ECO    signoff-7             route-7
=================================  ====================  ====================
``clock_node_86_net`` to far load  94.6 ps, 283.7 ps     19.7 ps, 73.5 ps
                                   slew                  slew
Trunk wire on M2 / M3 / M4         211 / 113 / 895 um    13 / 39 / 60 um
Latest ``clk`` register            462.5 ps              370.7 ps
Global route end, setup / hold     -63.69 / -8.21 ps     -33.03 / -6.01 ps
Router violations after the route  92                    104
ECO timer before repair            -105.02 / -99.63 ps   -73.34 / -22.59 ps
ECO timer after repair             -23.8 / +5.0 ps       -15.05 / +5.01 ps
ECO hold buffers                   2,374                 567
=================================  ====================  ====================

The earlier clock below ``clock_node_86`` also shrank the hold misses.
Before its repair the ECO's
timer read -22.6 ps of hold at FF, against -99.6 ps in signoff-7, and the
repair needed a quarter of the buffers. Of the route stage's 104
violations, 7 touch ``clock_node_1_net``, 4 of them Rect Only on M6 near
(52, 53.5) um, and none touches another trunk net.

What limits the insertion delay now
-----------------------------------

The latest register, ``input_stage.carry_store[3].carry_entry[73]_reg``,
is clocked through the port buffer (35.2 ps), the root (102.6 ps), a first
level node (195.8 ps), a second level node (244.4 ps), a tap (297.9 ps)
and a gate clone (364.4 ps). The step from the root to the first level
takes 93.2 ps, of which 48.6 ps is the root's net of 432 um. The two top
nets, ``clock_node_0_net`` and ``clock_node_1_net``, carry 77 ps of wire
delay between them.

To see what wider top nets would give, the route stage's SPEF was copied
with the resistance of those two nets scaled by 0.56, the ratio of the
widths 0.12 to 0.216 um on M5 and 0.16 to 0.288 um on M6 and M7, and
their capacitance raised by 30%. The clock tree script then gave::

    check_clock_tree: clk: 30110 sinks, arrival min 255.9 max 349.0 mean 312.4 ps, skew 93.2 ps, insertion delay 349.0 ps

Scaling the four first-level nets as well gave 347.4 ps, so they were
left out. The two top nets were then given a rule of their own with the
widths 0.216, 0.288 and 0.288 um on M5, M6 and M7, and the tree stage was
run again. Global route stopped at once::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (181, 101) usage=65440 limit=3400

The first global route was then tried on the new tree database with
three narrower mixes on those two nets, side by side. Each stopped with
the same message at the same edge, and the trunk's own widths routed:

===============================  =========================================
Widths on M5 / M6 / M7 (um)      First global route
===============================  =========================================
0.12 / 0.16 / 0.16 (trunk)       routed, latest register 373.7 ps on
                                 the global-route estimate
0.216 / 0.288 / 0.16             GRT-0229
0.12 / 0.288 / 0.288             GRT-0229
0.216 / 0.16 / 0.16              GRT-0229
===============================  =========================================

Every mix with a layer wider than the trunk's stopped the global router,
so the flow keeps the trunk's widths on the top nets. Wider M6 or M7 alone
was not tried.

Not checked
-----------

The scaled SPEF is an estimate that scales the vias with the wires, and
no wider top net was routed. Port skew, clock slew and every sign-off
figure of this run are unmeasured, since the run was stopped in the ECO's
second route. The global route of the trunk alone wrote its congestion
report to a file named by a newline in the working folder, which the flow
now names beside the stage's own report.
