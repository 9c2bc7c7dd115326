signoff-8: the mended RTL through every stage, without the ECO
===============================================================

This run is the first layout of the present RTL, with the three mends of
bench-4 in the input stage and the arbiter. ``make signoff`` built it in
a checkout of the present flow, in a build that already held the stages
up to the clock tree (grt-11). Two changes of the flow since signoff-7
take part:

- global route holds back 0.4 of M2 and 0.2 of M4 instead of 0.5 and 0.25
  (grt-12),
- the timing ECO is off (``ECO_ROUNDS`` 0), so the routed design is the
  final one.

The stage times were, on eight threads and fourteen for the detailed
router::

    global_place 1793 s
    cts 528 s
    grt 2021 s
    route 6784 s

Placement and the tree
----------------------

Global placement ended at ``Final placement area: 24453.76 (+3.58%)``.
Placement ended at +12.87 ps. The tree stage inserted 3,026 hold buffers
and ended at -86.79 ps setup and +4.87 ps hold, the worst setup path from
the input ``harq_sv_ready`` into a clone of ``turbo_out.out_gate``.

Global and detailed route
-------------------------

Global route and its repairs are described in grt-12. The stage ended
without overflow at -283.13 ps of setup on the register-read crossing,
-63.40 ps within ``clk``, and -0.82 ps of hold at FF.

The detailed router's passes left::

    [INFO DRT-0199]   Number of violations = 80645.
    [INFO DRT-0199]   Number of violations = 22735.
    [INFO DRT-0199]   Number of violations = 21224.
    [INFO DRT-0199]   Number of violations = 4622.
    [INFO DRT-0199]   Number of violations = 2189.

That is 2,189 against 92 in signoff-7, in 6,784 s against 4,084 s. The
last pass still removed half of what the pass before had left, so the
router had not converged when ``ROUTE_ITERATIONS`` stopped it. Most of
what is left lies on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Corner Spacing       0    106      0    163      0     73      0     14
    EOL                  0    137      0     63      0     17      0     10
    Metal Spacing        0     77      0     86      0      6      0     11
    Short                0    204      8     80      2     49      0     12
    eolKeepOut           0    624      0    212      0    110      0     39

The denser guides on M2 and M4 made the first pass leave 80,645
violations where signoff-7's left 69,059.

Own checks
----------

The own checks of the make pass but for the clock tree::

    check_slvt: result, 13945 of 111298 standard cells are SLVT, 12.5%, at most 35% wanted
    check_straps: result, M6 1268 of 5333 tracks taken 23.8%, M7 795 of 3328 tracks taken 23.9%, at most 25% per layer wanted
    check_clock_tree: clk: 30110 sinks, arrival min 258.0 max 376.7 mean 313.5 ps, skew 118.6 ps, insertion delay 376.7 ps
    check_gds_layers: result, 0 shapes on M8, M9, V7 and V8, M1 to M7 all drawn
    check_floorplan: pass, 46 stitched chains, the longest 669 flops, at most 700 wanted
    check_floorplan: pass, the chains hold 30228 of 30228 scan flops

The scan shift simulation of the final netlist passes on all 46 chains,
and so does the reset check of the synthesized netlist.

Sign-off
--------

The make's own call of the sign-off command ended::

    SIGNOFF FAIL rdm (not signed off): 21 passed; failed: clocks; open:
    size, routing, drc, lvs, slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The only failing item was the pending row of the clock check, under which
nothing failed any more::

    fail pending/*: nothing fails under the pending row rdm:clocks: remove the row

The row is removed, and the other rows are narrowed to the items that
failed, each with its figure. A second call, ``signoff run signoff/rdm.toml --only
size,clocks,slack,electrical,lvs``, with the narrowed rows on the same
build, ended::

    PASS  clocks       16 of 16 items passed, 2043 s
    SIGNOFF PARTIAL rdm (not signed off): 1 passed; open: size, lvs, slack, electrical

The drc and routing checks were not run again with the narrowed rows.
Their rows name the items that the full run reported.

=======================  ==============================  ==============================
Check                    signoff-7 (release RTL, ECO)    signoff-8 (present RTL, no ECO)
=======================  ==============================  ==============================
setup, func, SS          -47.9 ps, 145 endpoints, TNS    -298.1 ps, 953 endpoints, TNS
                         -2,866 ps                       -29,330 ps
output setup, func, SS   -15.5 ps on 19 of 723           -39.9 ps on 21 of 723
setup, func, TT / FF     +67.8 / +115.7 ps               -35.7 ps on 2 / +114.0 ps
hold, FF                 -27.4 ps, 110 endpoints         -39.6 ps, 346 endpoints
hold, TT                 -3.7 ps, 3 endpoints            -19.0 ps, 38 endpoints
hold, SS                 +15.9 ps                        +8.5 ps
slew at SS               3 pins, worst 377.1 ps          562 pins, worst 707.2 ps
slew at TT / FF          met                             409 / 444 pins
capacitance              none over                       one pin at TT and FF, up to
                                                         46.57 fF against 46.08 fF
insertion delay, SS      469.4 ps, skew 190.9 ps         376.7 ps, skew 118.6 ps
port skew, SS            109.0 ps, 66 of 3,227 over      37.9 ps, met
clock slew, TT           met (48.8 ps)                   met (44.6 ps)
router violations        92 after the route, 131         2,189 after the route
                         after the ECO
routing markers          122 markers, 10 shorts          2,185 markers, 332 shorts
DRC rules failing        4 (8 markers)                   9 (157 markers)
LVS shorts               9                               91, one joining VDD and VSS
IR drop VDD / VSS        2.55% / 2.67%                   2.57% / 2.70%
SLVT share               11.7%                           12.5%
power, workload          112.9 mW                        112.3 mW
=======================  ==============================  ==============================

The worst setup path at SS runs from ``cdc.held_address[14]_reg`` into
``tables.core_rdata[24]_reg``, and its repeater ``place14138`` takes
331.7 ps on the net that the global route stage's second route laid out
after the repair (grt-12). The worst hold path at FF is a scan step from
``arbiter.g_slot[5].store_block[11]_reg`` to the scan input of
``arbiter.g_slot[7].store_block[45]_reg``. The DRC markers lie at x 80
to 93 um and y 7 to 30 um, where the router left most of its violations.

What each change did
--------------------

Holding back less of M2 and M4 in global route took the stage from a
route that did not converge to one of 34 minutes, and took setup at the
end of the stage from a repair that began at -1,456 ps to -283.13 ps
after the second route. The router paid for the denser guides. It left
2,189 violations where it had left 92, and sign-off's routing markers,
DRC rules and LVS shorts rose with them. The slew and hold misses and
most of the setup miss are what the timing ECO repairs on the extracted
design, and the ECO was off.

Not checked
-----------

The run was not repeated with the ECO on, nor with more passes of the
detailed router. Whether more passes would clear the band under the south
row of banks is not known. The last pass still halved the count.
