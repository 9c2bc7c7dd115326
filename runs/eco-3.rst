eco-3: the timing ECO with strong clock gates and split scan_en nets
====================================================================

This run takes the layout of route-8 through the timing ECO of commit
``aba5802``. The ECO now strengthens clock gates whose sinks see
more than 65 ps of slew at SS, splits every ``scan_en`` net of more than
16 test-enable pins into clusters with a buffer each, aims hold 10 ps
above zero, and runs fifteen passes of its detailed router. The route
stage's inputs are those of route-8, so ``make signoff`` took up at the
ECO, in the build that held route-8's routed database. The ECO ran on
eight threads and its detailed router on fourteen, alone on the
machine::

    extract 111 s
    eco 1209 s

The ECO
-------

The ECO's timer read the extracted routed design as in signoff-9, at
-179.33 ps of setup and -23.93 ps of hold. Five clock gates were over
65 ps, all in the input stage::

    eco: input_stage.ldpc_walk.row_store\[1\].store_gate.gate_clone_0 drives 22 sinks at 68.9 ps
    eco: input_stage.ldpc_walk.row_store\[6\].store_gate.gate_clone_0 drives 22 sinks at 85.2 ps
    eco: input_stage.ldpc_walk.row_store\[7\].store_gate.gate_clone_1 drives 22 sinks at 68.1 ps
    eco: input_stage.carry_store\[3\].carry_gate.gate_clone_4 drives 20 sinks at 66.4 ps
    eco: input_stage.ldpc_walk.row_store\[4\].store_gate.gate_clone_0 drives 22 sinks at 65.2 ps
    eco: 5 clock gates strengthened
    eco: 376 scan_en buffers over 2494 nets

A probe on the same database gave 64.6 ps at SS for the worst of them
as ICGx8DC, against 78.0 ps as ICGx5 and 68.2 ps as ICGx6p67DC. Design
repair then found 236 slew misses, 26 fewer than in signoff-9, and
inserted 210 buffers. Setup repair ended at -116.45 ps as before. Hold
repair inserted 213 buffers and ended at +10.01 ps. 3,897 nets changed,
and the global route of every net ended without overflow.

The detailed router's fifteen passes left::

    [INFO DRT-0199]   Number of violations = 87569.
    [INFO DRT-0199]   Number of violations = 24544.
    [INFO DRT-0199]   Number of violations = 22755.
    [INFO DRT-0199]   Number of violations = 4518.
    [INFO DRT-0199]   Number of violations = 2196.
    [INFO DRT-0199]   Number of violations = 1455.
    [INFO DRT-0199]   Number of violations = 1128.
    [INFO DRT-0199]   Number of violations = 964.
    [INFO DRT-0199]   Number of violations = 795.
    [INFO DRT-0199]   Number of violations = 726.
    [INFO DRT-0199]   Number of violations = 698.
    [INFO DRT-0199]   Number of violations = 659.
    [INFO DRT-0199]   Number of violations = 625.
    [INFO DRT-0199]   Number of violations = 612.
    [INFO DRT-0199]   Number of violations = 615.

The tenth pass left 726, against 670 in signoff-9, with 376 more
buffers to connect. The passes after the tenth took 20 to 30 minutes
each rather than the five that the settings assumed, since only the
workers over the crowded window still had work, on two or three
threads. The fifteenth took about 70 minutes and ended with three
violations more than the fourteenth. The ECO wrote its final database
at 00:16, 5 hours 51 minutes after the route began.

Outcome
-------

The five passes after the tenth took the router from 726 to 615
violations, about a sixth, in about three hours, and they do not clear the window over the
partition read logic. With the strengthened gates and the split
``scan_en`` nets, the ECO's own design repair found 236 slew misses
against 262, and the router's first pass had 87,569 violations against
83,994 in signoff-9.

Not checked
-----------

Sign-off did not run on this layout within the session, so none of its
figures is known: the clock slew of the strengthened gates, the slew of
the split ``scan_en`` nets, hold at FF, routing markers, DRC and LVS all
wait for it. Sign-off was started on the final database at the end of
the session.
