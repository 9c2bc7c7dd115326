cts-8: a wide trunk and 128 taps
================================

Signoff-3 reached 476.2 ps of insertion delay at SS against 350 ps. This
study built the tree of cts-7's next step, a trunk under a non-default rule
of double width and spacing on M4 to M7 with 128 taps, on the release's
stitched design. It ran outside the flow with its own scripts, which are
not in the repository. They build the tree with ``flow/clock_tree.tcl`` as
``flow/cts.tcl`` does, and measure it as ``scripts/check_clock_tree.py``
and sign-off's port skew do.

Cause
-----

On the release's own tree the latest sinks are the registers of
``tables.g_parity[1]`` behind the tap ``clock_node_21`` at (17.6, 100.2)
um. The tap drives 47 drivers spread over 48 x 62 um, across bank column
A, and its far gate clones see the clock 140 ps after the tap, with a slew
of 440 ps at SS. More taps halve each tap's span, and the wide rule takes
most of the resistance out of the nets above them.

Results
-------

Latest and earliest sink at SS, in ps (placement with one wire model for
all clock nets in the first column, a model of the wide trunk in the
others):

==========================  =====  ======  ============  ==========  =========  ===========
Tree                        Taps   Latest  Latest, wide  Earliest    Port skew  Slew at TT
                                   (M5)    model         (SRAM)
==========================  =====  ======  ============  ==========  =========  ===========
Release ``cts_tree.odb``    64     497.8   n/a           313.1       82.9       48.7
4 4 4, whole trunk wide     64     499.4   346.1         250.7       26.3       48.6
4 4 8, whole trunk wide     128    421.7   334.9         261.0       26.6       48.8
4 8 8, whole trunk wide     256    429.7   336.0         264.6       29.4       48.9
8 8, whole trunk wide       64     n/a     355.3         242.2       27.2       48.9
8 16, whole trunk wide      128    n/a     338.6         256.2       28.7       50.1
==========================  =====  ======  ============  ==========  =========  ===========

The 4 4 8 tree went through the whole cts stage (repair included) and a
global route without its repairs, with five congestion iterations. On
global-route parasitics it reaches 363.5 ps at SS (earliest 282.6 ps at an
SRAM), port skew 33.0 ps with none of 3,225 port registers over 47.2 ps,
and 50.7 ps of clock slew at TT. With the rule taken off the same routes
the latest sink goes back to 443.6 ps. Setup after the stage's repair was
-30.14 ps at SS on placement parasitics, hold +5.00 ps at FF with 2,628
hold buffers, SLVT 10.8%. Three times the width gained nothing (338.1 ps),
since the stages are then set by the buffers' drive into the wire's
capacitance.

The tree meets port skew and clock slew, but not insertion delay: seven
stages of 40 to 80 ps remain, and meeting 350 ps with margin for
extraction needs one stage fewer.

Not checked
-----------

The global route dropped the rule on 2 of 150 trunk nets (GRT-0273) and
left 9 overflows after its five iterations. The global-route stage's own
repairs, detailed route, extraction and sign-off were not run on this
tree. ``scripts/check_clock_tree.py`` times every clock wire with one
model and cannot see the rule, so it reads 421.7 ps on this tree before
extraction. The change is not in the flow.
