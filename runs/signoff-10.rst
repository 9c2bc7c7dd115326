signoff-10: the layout of the arbiter's remap change
====================================================

This run signs off the layout of route-9, the present RTL with the
arbiter's remap from the scoreboard's copy of the partition entries,
after the timing ECO. ``make gds`` built it in a clean build with the
flow files of commit ``b99d2a1``, unchanged, on eight threads and fourteen
for the detailed router. The sign-off command then ran with the pending
rows of signoff-9, beside ``make views`` and the own checks of ``make
signoff``. The ECO stage took::

    extract 62 s
    eco 341 s
    eco_route 4371 s

The ECO's repairs stand in the route-9 record. The detailed router's ten
passes from the guides of every net ended without a violation, and its
report is empty::

    [INFO DRT-0199]   Number of violations = 66414.
    [INFO DRT-0199]   Number of violations = 13128.
    [INFO DRT-0199]   Number of violations = 10575.
    [INFO DRT-0199]   Number of violations = 703.
    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Own checks
----------

All own checks pass but for the clock tree::

    check_slvt: result, 13753 of 108485 standard cells are SLVT, 12.7%, at most 35% wanted
    check_straps: result, M6 1268 of 5333 tracks taken 23.8%, M7 795 of 3328 tracks taken 23.9%, at most 25% per layer wanted
    check_clock_tree: clk: 30636 sinks, arrival min 276.2 max 383.7 mean 333.5 ps, skew 107.5 ps, insertion delay 383.7 ps
    check_clock_tree: hclk: 132 sinks, arrival min 145.4 max 172.1 mean 149.9 ps, skew 26.7 ps, insertion delay 172.1 ps
    check_gds_layers: result, 0 shapes on M8, M9, V7 and V8, M1 to M7 all drawn
    check_floorplan: pass, every target met

The scan shift simulation of the final netlist passes on all 46 chains,
and so does the reset check of the synthesized netlist.

Sign-off
--------

With signoff-9's pending rows the sign-off command ended::

    SIGNOFF FAIL rdm (not signed off): 21 passed; failed: routing, drc, lvs, clocks; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS failed only on pending rows under which nothing
failed any more. The routing check finds no violation, no short and no
open, the DRC deck no marker in the windows drawn, and LVS no short and
no open::

    routing rules 0 violations
    routing shorts 0 shorts
    lvs shorts 0 shorts
    lvs opens 0 of 110739 nets open

Clocks failed on a new miss, the port skew at SS, by one port register::

    fail port_skew/func/SS/clk: 0.048842 ns (at most 0.04715), tables.g_parity[0].g_layout[0].g_word[0].g_word0.store[12]_reg/CLK at 0.26, mean 0.3088; 1 of 3225 port registers over

The pending rows were then narrowed to the items that failed, each with
its figure, and the port skew got a row of its own. The sign-off command
with those rows, in a run of its own, recorded ``runs/signoff.csv`` and
ended::

    SIGNOFF OPEN rdm (not signed off): 24 passed; open: size, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ====================  ====================  ====================
Check                    signoff-7             signoff-9             signoff-10
=======================  ====================  ====================  ====================
setup, func, SS          -47.9 ps on 145       -93.9 ps on 158       -87.9 ps on 371
                         (TNS -2.87 ns)        (TNS -3.65 ns)        (TNS -11.97 ns)
setup, shift, SS         +9.4 ps               -39.4 ps on 16        -3.6 ps on 1
output setup, func, SS   -15.5 ps on 19        -13.6 ps on 2         -11.6 ps on 1
setup, TT                +67.8 ps              +49.5 ps              +53.9 ps
hold, FF                 -27.4 ps on 110       -2.2 ps on 4          -4.7 ps on 1
hold, TT                 -3.7 ps on 3          +9.0 ps               +7.9 ps
slew at SS               3 pins, 377.1 ps      267 pins, 639.3 ps    19 pins, 339.8 ps
capacitance              none over             none over             none over
insertion delay, SS      469.4 ps              363.4 ps              383.7 ps
port skew, SS            109.0 ps, 66 over     46.5 ps               48.8 ps, 1 over
clock slew, TT           48.8 ps               73.1 ps on 13 pins    82.7 ps on 3 pins
router violations        92                    670                   0
routing markers          122, 10 shorts        673, 119 shorts       none
DRC                      4 rules, 8 markers    4 rules, 24           none
LVS shorts               9, none on a supply   25, one on VDD        none
IR drop VDD / VSS        2.55% / 2.67%         2.56% / 2.69%         2.54% / 2.68%
power, workload          112.9 mW              112.5 mW              111.4 mW
=======================  ====================  ====================  ====================

What the change did
-------------------

The remap change thinned the partition read logic enough for the router
to finish. Its window at x 70 to 90 um and y 0 to 30 um had held 605 of
signoff-9's 670 violations, and both detailed routes of route-9 end with
none. The routing, DRC and LVS misses and the VDD short are gone, and
the slew misses fall from 267 pins to 19.

Setup at SS is 6 ps better than in signoff-9 at its worst, but more
endpoints miss and by more in all. The worst path runs from
``reset_sync.reset_reg`` to the enable of
``turbo_out.band_half[1].band_stream[1].inner_gate.gate_clone_30``. The
enable passes seven buffers on its way, four of them with 35 to 44
loads, and the last wire takes 70 ps at a slew of 209 ps::

    44   45.6681    0.0286    0.0466    1.1210 v load_slew21661/Y (BUFx16f_ASAP7_75t_R)
                    0.2094    0.0698    1.1908 v turbo_out.band_half[1].band_stream[1].inner_gate.gate_clone_30/ENA (ICGx4_ASAP7_75t_SL)

The ECO's own timer had left this enable 42.7 ps short on its estimate of
the new wires. The register-read crossing misses by 3.6 ps, against
39.4 ps in signoff-9. Of the 19 slew pins at SS, 18 are test-enable pins
of the tables' clock gate clones. Hold at FF misses by 4.7 ps on a
single scan path between two partition entry flops, where signoff-9
missed by 2.2 ps on four input paths.

The clock figures are worse. The design has 30,636 ``clk`` sinks, 526
more than in signoff-9, since each scoreboard slot now keeps its block's
row bases, and the insertion delay rose from 363.4 ps to 383.7 ps. One
store register of the first table is clocked 48.8 ps before the mean of
the port registers. The three pins over the clock slew limit at TT are
the ``hclk`` clock pins of the third event flag's synchronizer,
``cdc.event_toggle_sync.data_stage[3]_reg``, ``data_out[3]_reg`` and
``cdc.event_seen[3]_reg``. Placement put them at y 123 um, about 100 um
north of the rest of the ``hclk`` registers, and the tree builder hung
them on a leaf buffer at y 22 um with four registers beside it, so that
the leaf net runs 114 um::

    net clknet_4_11_0_hclk: 7 sinks, x 114.8-116.9 y 9.7-123.9, driver clkbuf_4_11_0_hclk BUFx8_ASAP7_75t_SL at (115.02, 22.14)

The same leaf sets the ``hclk`` tree's latest arrival, 204.8 ps in the
tree stage's report against 86.5 ps at its earliest.

Not checked
-----------

The synchronizer stands beside the ``turbo_out`` flops that raise the
third event, whose toggle its first stage samples, so its ``clk`` side
seems to have drawn it there. That was read from the cells around it,
and placement was not run again to confirm it. No fix of that leaf, of the turbo enable or of the single
port register has been tried on this layout. The DRC deck ran on
154 of the die's 770 windows, as sign-off draws them.
