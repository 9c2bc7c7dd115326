route-8: the present RTL through the detailed route
===================================================

This run lays out the present RTL, with the mend of the LDPC address, by
``make eco`` in a clean build up to the detailed route. Three changes of
the flow since signoff-8 take part: the sparse box is back at the
register-read corner (place-8), global route swaps thresholds after its
second route (grt-13), and the detailed router runs ten passes instead of
five. The timing ECO then started, and it had not finished its second
detailed route when the run was stopped, so this run has no sign-off.

Placement and the tree
----------------------

Global placement took 1,637 s. The tree stage inserted 3,490 hold buffers
and ended at -109.83 ps of setup and +4.88 ps of hold.

Global route
------------

The first route needed 11 rip-up iterations and 10.6 minutes and ended
without overflow. On its read-back parasitics, setup was -138.76 ps before
repair and -123.66 ps after it. Design repair fixed 310 slew misses with
363 buffers, and hold repair inserted 996 buffers. The second route needed
12 iterations and 8.6 minutes, without overflow. The threshold swap then
read -140.13 ps and swapped 291 cells, which brought the TNS from -19.66
to -14.90 ns and the violating endpoints from 709 to 566. It could not
speed up the worst endpoint, the enable of a clock gate in ``turbo_out``::

    final | ... | -140.134 |   -14055.1 |   -14900.8 |    566 | turbo_out.band_half\[1\].band_stream\[0\].inner_gate.gate/ENA

The stage ended at -153.00 ps of setup at SS and -2.59 ps of hold at FF,
with the register-read crossing at -51.97 ps. In grt-12 it had ended at
-283.13 ps, on the crossing.

Detailed route
--------------

The ten passes took 2 hours 5 minutes of the stage's 7,685 s::

    [INFO DRT-0199]   Number of violations = 80632.
    [INFO DRT-0199]   Number of violations = 22066.
    [INFO DRT-0199]   Number of violations = 20549.
    [INFO DRT-0199]   Number of violations = 3985.
    [INFO DRT-0199]   Number of violations = 1840.
    [INFO DRT-0199]   Number of violations = 1205.
    [INFO DRT-0199]   Number of violations = 938.
    [INFO DRT-0199]   Number of violations = 789.
    [INFO DRT-0199]   Number of violations = 657.
    [INFO DRT-0199]   Number of violations = 598.

================================  ==============  ==============
Figure                            signoff-8       route-8
================================  ==============  ==============
setup at the end of global route  -283.13 ps      -153.00 ps
hold at the end of global route   -0.82 ps        -2.59 ps
violations after five passes      2,189           1,840
violations after ten passes       not run         598
================================  ==============  ==============

529 of the 598 violations lie at x 70 to 90 um and y 0 to 30 um, and 263
in the 10 um square at x 70, y 10. Most are on M2 (183 eolKeepOut, 75
shorts). The square holds the register-read multiplexer of the core
tables: 199 ``OA33x2`` cells of seven pins each, with 63 ``AND4x1`` and 46
``OR3x1``, on 68 of its 144 um2. The nets with the most violations are the
multiplexer's buffered select lines, each of 32 to 57 loads.

The timing ECO
--------------

The ECO extracted the routed database in 86 s and read it at SS and FF
with its own timer::

    eco: routed timing
    worst slack max -179.33
    worst slack min -23.93
    tns max -24929.44

Design repair found 262 slew misses against the limit less 20% and
inserted 225 buffers. Setup repair went from -152.51 to -116.45 ps, aiming
20 ps above zero, and left 38 endpoints short, the worst again on clock
gate enables in ``turbo_out``. Hold repair inserted 211 buffers and reached
+5.0 ps. The ECO then routed globally again and had started its second
detailed route of every net when the run was stopped.

Not checked
-----------

The ECO's detailed route, the views and sign-off did not run, so this
layout has no final database and no sign-off figures for slew, timing,
DRC or LVS. The ECO's figures above are its own timer's, on the routed
wires before its repairs were routed.
