signoff-9: the present RTL with the timing ECO
==============================================

This run signs off the layout of route-8, the present RTL with the mend
of the LDPC address, after the timing ECO. ``make signoff`` ran in a
checkout of commit ``b99d2a1`` (the flow of route-8; the commits after it
up to ``afa4068`` change only documents and records), in the build that
held route-8's routed database. It took up at the ECO, since the ECO of
route-8 had been stopped in its detailed route. Placement in route-8 had
ended at +11.68 ps of setup at SS. The ECO ran on eight
threads and its detailed router on fourteen, alone on the machine::

    extract 73 s
    eco 705 s
    eco_route 7383 s

The ECO
-------

The ECO's timer read the extracted routed design at -179.33 ps of setup,
-23.93 ps of hold and -24.93 ns of TNS. Design repair found 262 slew
misses at the 20% margin and inserted 225 buffers in 254 nets. Setup
repair took 1,081 failing endpoints to 38 and the worst slack to
-116.45 ps, on clones of ``turbo_out.out_gate``, with 82 buffers, 486
resized cells (364 of them a threshold swap) and 10 clones. Hold repair
inserted 211 buffers and ended at +5.00 ps. Legalization moved cells by
20.7 um at most. The global route of every net ended without overflow,
and 2,069 nets had changed.

The detailed router's ten passes, from the guides of every net, left::

    [INFO DRT-0199]   Number of violations = 83994.
    [INFO DRT-0199]   Number of violations = 23203.
    [INFO DRT-0199]   Number of violations = 21180.
    [INFO DRT-0199]   Number of violations = 4042.
    [INFO DRT-0199]   Number of violations = 2077.
    [INFO DRT-0199]   Number of violations = 1435.
    [INFO DRT-0199]   Number of violations = 1071.
    [INFO DRT-0199]   Number of violations = 858.
    [INFO DRT-0199]   Number of violations = 763.
    [INFO DRT-0199]   Number of violations = 670.

That is 72 more than route-8's own ten passes left (598). Of the 670,
605 lie at x 70 to 90 um and y 0 to 30 um, over the tables' partition
read logic (place-9), and 44 at x 40 to 60 um and y 90 to 100 um, in the
channel between the first two bank columns. Most are on M2::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    Corner Spacing      25      0     64      0     27      0      3
    EOL                 53      0     11      0      7      0      1
    Metal Spacing       23      0     19      0      2      0      0
    Short               77      2     36      0      7      0      1
    eolKeepOut         213      0     46      0     36      0      3

Own checks
----------

All own checks of the make pass but for the clock tree::

    check_slvt: result, 13480 of 113083 standard cells are SLVT, 11.9%, at most 35% wanted
    check_straps: result, M6 1268 of 5333 tracks taken 23.8%, M7 795 of 3328 tracks taken 23.9%, at most 25% per layer wanted
    check_clock_tree: clk: 30110 sinks, arrival min 261.5 max 363.4 mean 323.2 ps, skew 101.9 ps, insertion delay 363.4 ps
    check_gds_layers: result, 0 shapes on M8, M9, V7 and V8, M1 to M7 all drawn
    check_floorplan: pass, every target met

The scan shift simulation of the final netlist passes on all 46 chains,
and so does the reset check of the synthesized netlist.

Sign-off
--------

The make's own call of the sign-off command, with signoff-8's pending
rows, ended::

    SIGNOFF FAIL rdm (not signed off): 21 passed; failed: routing, drc, slack, clocks, electrical; open: size, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC, slack and electrical failed on pending rows under which
nothing failed any more, and clocks on a new miss of clock slew at TT::

    fail slew/func/TT: 73.068 ps (at most 60), input_stage.ldpc_walk.row_store[6].store_entry[0]_reg/CLK; 13 of 30228 pins over

The pending rows are now narrowed to the items that failed, each with
its figure, and the two clock slew items have rows of their own.

=======================  ====================  ====================  ====================
Check                    signoff-7             signoff-8             signoff-9
=======================  ====================  ====================  ====================
setup, func, SS          -47.9 ps on 145       -298.1 ps on 953      -93.9 ps on 158
                         (TNS -2.87 ns)        (TNS -29.33 ns)       (TNS -3.65 ns)
setup, shift, SS         +9.4 ps               -298.1 ps on 745      -39.4 ps on 16
output setup, func, SS   -15.5 ps on 19        -39.9 ps on 21        -13.6 ps on 2
setup, TT                +67.8 ps              -35.7 ps on 2         +49.5 ps
hold, FF                 -27.4 ps on 110       -39.6 ps on 346       -2.2 ps on 4
hold, TT                 -3.7 ps on 3          -19.0 ps on 38        +9.0 ps
slew at SS               3 pins, 377.1 ps      562 pins, 707.2 ps    267 pins, 639.3 ps
capacitance              none over             one pin at TT, FF     none over
insertion delay, SS      469.4 ps              376.7 ps              363.4 ps
port skew, SS            109.0 ps, 66 over     37.9 ps               46.5 ps (limit 47.2)
clock slew, TT           48.8 ps               44.6 ps               73.1 ps on 13 pins
router violations        92                    2,189                 670
routing markers          122, 10 shorts        2,185, 332 shorts     673, 119 shorts
DRC                      4 rules, 8 markers    9 rules, 157          4 rules, 24
LVS shorts               9, none on a supply   91, VDD to VSS        25, one on VDD
IR drop VDD / VSS        2.55% / 2.67%         2.57% / 2.70%         2.56% / 2.69%
power, workload          112.9 mW              112.3 mW              112.5 mW
=======================  ====================  ====================  ====================

The worst setup path at SS runs from ``ldpc_out.read_request[8]_reg`` to
``arbiter.g_fetch[0].queue_row[6]_reg``. One OA33x2 of the partition read
logic on it takes 198 ps for a load of 0.7 fF, which points to a long
input wire in the router's crowded window. The register-read crossing
misses by 39.4 ps. Of the 267 slew pins at SS, 222 are test-enable pins
of the clones of the tables' partition gates, which stand in that window
as well. The LVS short that touches VDD joins it to three signal nets at
x 75 to 81 um and y 10 to 29 um, among the router's last violations.

What each change did
--------------------

The ECO took the setup, hold, slew and capacitance misses of signoff-8
most of the way back, and ten router passes took the router's violations
from 2,189 to 670. The insertion delay improved to 363.4 ps. The figures
that are still worse than signoff-7 all trace to one place. The router
cannot finish the window over the partition read logic, and the setup,
slew, DRC and LVS misses sit on its nets. The port skew stays inside its
limit but rose from 37.9 ps to 46.5 ps, and one gated clock net of 22
sinks now misses the clock slew limit at TT.

Not checked
-----------

The clock slew miss on ``input_stage.ldpc_walk.row_store[6]`` has not
been traced beyond its net, its driver and its sinks. Whether more router
passes on the routed database would clear the window is not known. The
DRC deck ran on 154 of the die's 770 windows, as sign-off draws them.
