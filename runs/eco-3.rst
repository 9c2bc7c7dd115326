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

Partial sign-off
----------------

Sign-off started on the final database at 00:17 and had not finished at
the end of the session. These checks had reported, against the pending
rows of signoff-9::

    fail slew/func/SS: 57 pins over; worst _141643_/B2 0.6537 ns (at most 0.32)
    fail setup/func/SS: -0.13813 ns (at least 0), turbo_out.read_request[14]_reg/QN to arbiter.g_fetch[1].queue_bank[6]_reg/D; 166 of 65535 endpoints miss, by 3.577 ns in all
    fail output_setup/func/SS: -0.015246 ns (at least 0), reset_sync.reset_reg/QN to dmp_ready; 2 of 723 endpoints miss
    fail setup/shift/SS: -0.057227 ns (at least 0), cdc.held_address[2]_reg/QN to tables.core_rdata[24]_reg/D; 35 of 65535 endpoints miss
    fail pending/hold/func/FF: nothing fails under the pending row rdm:slack:hold/func/FF: remove the row
    fail shorts: 39 shorts: VDD to _033496_ to _034621_ to _041319_, ...
    fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (76.52, 28.60) in rdm, ...
    fail pending/slew/func/TT: nothing fails under the pending row rdm:clocks:slew/func/TT: remove the row

=======================  ====================  ====================
Check                    signoff-9             eco-3, partial
=======================  ====================  ====================
setup, func, SS          -93.9 ps on 158       -138.1 ps on 166
                         (TNS -3.65 ns)        (TNS -3.58 ns)
setup, shift, SS         -39.4 ps on 16        -57.2 ps on 35
output setup, func, SS   -13.6 ps on 2         -15.2 ps on 2
hold, FF                 -2.2 ps on 4          met
slew at SS               267 pins, 639.3 ps    57 pins, 653.7 ps
slew at TT / FF          253 / 268 pins        42 / 44 pins
DRC                      4 rules, 24           4 rules, 29 (M2.S.6 9,
                                               M3.S.6 12, M4.S.2 6,
                                               M5.S.2 2)
LVS shorts               25, one on VDD        39, one on VDD
clock slew, TT           73.1 ps on 13 pins    met
=======================  ====================  ====================

Slew misses fell from 267 to 57 pins at SS, hold at FF is met, and the
clock slew at TT is met, which is what the ``scan_en`` split, the larger
hold margin and the strengthened gates were for. The other clock items
passed as well.
The two worst slew pins that the log names are not test-enable pins.
Setup, DRC and LVS are worse. The DRC markers that the log names lie at
x 76 to 84 um and y 8 to 29 um, in the router's crowded window. Where the
setup and LVS misses lie was not read.

A full sign-off of the same layout, from a clean build of commit
``83de7b4`` on other machines, failed as well on three items that
signoff-9 does not have::

    rdm:drc:rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (76.52, 28.60) in rdm, (76.52, 28.59) in rdm
    rdm:routing:rules/Metal_Spacing/M5: 1 ... _033272_ and net17232 at 76.524 28.596 um
    rdm:routing:rules/Short/M6: 1 ... _034252_ and _034275_ at 78.464 14.608 um

Since this layout is worse than signoff-9 on setup, DRC and LVS, the
flow keeps the ECO of signoff-9, and the settings of this run are not in
it.

Not checked
-----------

The routing check had not reported when the session ended, and the
clock figures (insertion delay, port skew) were not read. The worst slew pins (``_141643_/B2``, ``_147069_/B1``) were
not traced. Sign-off's verdict and its full report were not read.
