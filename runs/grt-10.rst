grt-10: keeping the clock trunk off M4
======================================

In signoff-7 the latest sinks, the worst port register and the worst
hold paths at FF all hang below one trunk net, ``clock_node_86_net``.
This run finds why that net is slow and tries two ways to keep the trunk
off M4.

Why the trunk net is slow
-------------------------

The final database and sign-off's SPEF of signoff-7 were read at SS, and
each net under a clock rule was timed from its driver to its latest
load. The trunk nets take 9 to 34 ps, and ``clock_node_86_net`` takes
96.8 ps::

    net clock_node_86_net  clock_trunk  drvY 248.2  wire 96.8 to clock_node_89  slew 290.4
    net clock_node_67_net  clock_trunk  drvY 224.1  wire 34.2 to clock_node_70  slew 106.6
    net clock_node_1_net   clock_trunk  drvY 105.4  wire 50.2 to clock_node_113 slew 155.2

The net runs 291 um, 69 um of it wide on M4 along y 225 um. That run is
cut every 2.7 um, with 2.3 um of M4 and a 0.4 um jog down through M3 to
M2 and back::

    NEW M4 ( 81117 225036 60 ) ( 83421 * 60 )
    NEW M2 ( 83421 225027 ) ( 83817 * )
    NEW M4 ( 83817 225036 60 ) ( 86157 * 60 )

The M5 straps come in pairs every 2.7 um, and each strap is tied to the
rails of its net by a via stack every 0.54 um. On M4 a wire wider than
0.025 um needs 0.072 um of spacing, so a 0.12 um trunk wire cannot pass
between the stacks' M4 pads and drops under each pair. The SPEF gives
4.7 kOhm from the driver to ``clock_node_89``, against 0.8 kOhm to the
nearest tap.

Trial in the flow
-----------------

Commit ``c8ec6e0`` dropped M4 from the trunk rule and raised
``MIN_CLOCK_LAYER`` from M4 to M5. The tree stage gave the same figures
as before (-42.94 and +5.02 ps). Global route then reached no overflow,
but design repair found 522 slew misses against 191 in signoff-7, and
setup after the second route was far off. The run was stopped before
detailed routing::

    worst slack max -488.26
    worst slack min 3.31
    tns max -118136.19

The worst path runs through an OR2x2 of 439.5 ps on a net of two loads
and a 45 um box. The layer range for the clock applies to every clock net
that drives no register, and the 128 taps are among them. Kept off M4,
the taps' horizontal runs and their pin stacks took room that the
signals needed.

Probes on the first global route
--------------------------------

The tree database of that run was routed globally once in four variants,
each as in ``flow/grt.tcl`` up to the first route, on three threads side
by side, and timed at SS on global-route parasitics.

=========================================  =========  ==========  ===========  ===================
Variant                                    WNS (ps)   TNS (ns)    Slew misses  clock_node_86_net
=========================================  =========  ==========  ===========  ===================
D: signoff-7, wide trunk on M4, clock M4+  -98.0      -16.2       403          25.1 ps
B: trunk default on M4, clock M4+          -100.3     -23.9       474          56.6 ps
A: trunk default on M4, clock M5+          -385.0     -39.7       1,202        23.4 ps
C: as A, taps default on M6                -261.5     -38.2       1,093        23.6 ps
=========================================  =========  ==========  ===========  ===================

Any variant that keeps the taps off M4 loses hundreds of ps on the
signals. Variant B keeps the signals, but its trunk runs on M4 at the
default width and ``clock_node_86_net`` doubles to 56.6 ps even on global
route. The global-route estimate of variant D does not show the jogs,
which only the detailed router makes.

Fix
---

Global route has one layer range for all of these clock nets, so the
trunk's guides now come from a route of its own. ``flow/trunk_guides.tcl``
marks every other net special, which global route skips, routes the 22
trunk nets with the clock from ``TRUNK_MIN_LAYER`` (M5), notes their
guides, clears the marks, routes every net with the clock from M4, and
puts the trunk's noted guides back in place of the new ones. The detailed
router reads only the guides. On the trial's global-route database the
trunk alone routed in seconds, and its guides lie on M5 to M7 except for
one stack at each of its 185 pins. The global route stage uses this for its second route,
and the ECO for its route. The trunk keeps the default rule on M4, where
only its pin stacks remain.

Not checked
-----------

The probes ran only the first global route and no repair. The guides of
the trunk route ignore the congestion of the other nets, which the full
route then does not see on those 22 nets. Whether the detailed router
keeps the trunk on M6 is measured on the routed design of the run that
follows.
