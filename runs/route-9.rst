route-9: the arbiter's remap change laid out
============================================

This run lays out the present RTL, in which the arbiter remaps the
combiner's and the formatters' requests from a copy of each block's eight
partition entries in its scoreboard slot. The flow's files are those of
commit ``b99d2a1``, unchanged, and ``make gds`` ran in a clean build on
eight threads, with fourteen for the detailed router.

Cause and change
----------------

In signoff-9, 605 of the detailed router's 670 violations, the worst
setup path and the VDD short lay at x 70 to 90 um and y 0 to 30 um. A
trace of fan-in and fan-out on route-8's placed database found the scan
flops of the tables' partition entries (``bank_pair``) and the AND-OR
trees of five readers, the two fetch queues, the combiner's bank access,
the register read and the setup lookup. Each reader hung its own 128-way
select on the same 1,536 flops. With the remap taken from the scoreboard's
copy, only acceptance and the register read still decode the table.

Synthesis and placement
-----------------------

Synthesis took 129 s and gives 98,240 cells, against 100,026 in
signoff-9::

    standard cells          98240
    cell area um2           16042.5

The counts below are of signal pins by cell centre in 5 um bins of the
globally placed database, over the whole die, as in place-9.

=================================  ===========  ===========
Figure, global placement           route-8      route-9
=================================  ===========  ===========
Placement area                     24,339.02    23,654.50
Most pins a um2 in a bin           19.7         16.2
Bins at 14 pins a um2 or more      71           28
Bins at 12 pins a um2 or more      346          229
Bins at 14 or more, y below 40 um  17           1
Mean pins a um2, x 70-90, y 0-30   13.1         9.2
Slack after placement, SS          +11.68 ps    +12.50 ps
=================================  ===========  ===========

Global placement took 1,010 s and inflated 1.68% of the cell area for
routability, against 0.34% in route-8. The densest bin of route-9 lies at
x 60 um and y 150 um, away from the window, and the window itself holds
30% fewer signal pins a square micrometre than before.

The tree
--------

The tree stage took 349 s. It inserted 2,959 hold buffers, against 3,490
in route-8, and ended at -47.52 ps of setup (TNS -917.34 ps) and +5.02 ps
of hold, against -109.83 ps and +4.88 ps.

Global route
------------

The stage took 972 s, and both of its routes ended without overflow.
Design repair fixed 166 slew misses with 203 buffers, and hold repair
inserted 1,410 buffers, against 996 in route-8. After the threshold swap
the worst endpoint at SS is again the enable of a clock gate clone in
``turbo_out``, and the register-read crossing is at -24.23 ps::

    tables.g_parity[1].g_layout[4].g_word[3].layout_gate.gate_clone_8/ENA (ICGx4_ASAP7_75t_SL)  897.42  921.64  -24.23 (VIOLATED)
    turbo_out.band_half[1].band_stream[0].inner_gate.gate_clone_11/ENA (ICGx4_ASAP7_75t_SL) 1097.35 1197.65 -100.30 (VIOLATED)

==================================  ==============  ==============
Figure at the end of global route   route-8         route-9
==================================  ==============  ==============
setup at SS                         -153.00 ps      -100.30 ps
TNS at SS                           -20,268.45 ps   -21,704.59 ps
register-read crossing              -51.97 ps       -24.23 ps
hold at FF                          -2.59 ps        +2.96 ps
hold buffers                        996             1,410
==================================  ==============  ==============

Detailed route
--------------

The route stage took 4,377 s, of which the ten passes took 71 minutes.
They ended without a violation, and the router's report is empty::

    [INFO DRT-0199]   Number of violations = 65972.
    [INFO DRT-0199]   Number of violations = 12893.
    [INFO DRT-0199]   Number of violations = 10649.
    [INFO DRT-0199]   Number of violations = 668.
    [INFO DRT-0199]   Number of violations = 76.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

=================================  ==============  ==============
Router violations                  route-8         route-9
=================================  ==============  ==============
after the fourth pass              3,985           668
after the tenth pass               598             0
=================================  ==============  ==============

The timing ECO
--------------

The ECO extracted the routed database in 62 s and took 341 s for its
repairs. Its own timer read the routed wires at SS and FF::

    eco: routed timing
    worst slack max -87.45
    worst slack min -8.86
    tns max -8990.81

Design repair found 198 slew misses and inserted 218 buffers. Setup
repair reached -42.71 ps and left 35 endpoints short, the worst on
``turbo_out.out_gate.gate_clone_0/ENA``. Hold repair inserted 163 buffers
and reached +5.01 ps. The ECO changed 1,077 nets, routed globally again
without overflow, and took the wires off every signal net for the second
detailed route. In route-8 the same ECO read -179.33 ps and -23.93 ps on
the routed wires and reached -116.45 ps after setup repair.

The second detailed route ended without a violation as well, and
signoff-10 gives the sign-off of the final database.

Not checked
-----------

The pin counts are of cell centres, so a cell that straddles two bins
counts in one. Global placement was not run with the remap change alone
against a copy of the old RTL in the same build, so the share of the
thinning that comes from the change, rather than from the 1,786 fewer
cells, was not measured. At global route only the overflow, which was
zero, and the timing were read; no congestion map of the window was
drawn.
