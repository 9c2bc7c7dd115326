signoff-3: release sign-off from a clean checkout
=================================================

``make signoff`` ran on a clean clone of commit ``3c10aac`` with an empty
``build/`` folder, on 8 threads (14 for the detailed router). It built
every stage from the RTL: the synth-8 netlist with the registered
``harq_ld_ready``, the row-channel floorplan of grt-7, the cts-6 tree, hold
repaired at global route in three corners (grt-8) and five passes of the
detailed router (route-4), with the timing ECO off. It then wrote the
hand-off views, ran the project's own checks and ran ``signoff run
signoff/rdm.toml --record``. The whole target took 2 hours 38 minutes, of
which the sign-off command took 40 minutes. The verdict is::

    SIGNOFF FAIL rdm (not signed off): 20 passed; failed: ir; open: routing,
    drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

This is the run of release 1.0. ``runs/signoff.csv`` holds its 15 recorded
figures.

Results
-------

============  =============================  ==============================================
Check         signoff-2                      signoff-3
============  =============================  ==============================================
slack         setup -260.4 ps, hold -62.0    setup -23.0 ps, hold -13.8 ps at FF, see below
              ps at FF
electrical    263 slew misses at SS, 80.3    288 slew misses at SS (worst 721 ps against
              fF against 46.1 fF             320 ps at ``_162712_/A``), no capacitance miss
clocks        port skew 57.2 to 61.0 ps at   port skew 67.0 to 71.9 ps against 47.2 ps at
              1 or 2 of 3,225 registers,     7 or 8 of 3,228 port registers, clock slew
              clock slew 69.9 ps on 4 pins   75.4 ps at TT on 12 of 30,228 pins
ir            0.77%, fed over the M7 pins    VDD 2.53%, VSS 3.17% against 3%, fed at the
                                             30 bumps of each net
power         110.95 mW                      112.2 mW on the workload at TT
drc           4 rules, 44 markers            2 rules: M2.S.6 with 10 markers, M3.S.6 with 1
lvs           52 shorts                      40 shorts, among them VDD and VSS to signals
routing       824 markers, 106 shorts        444 markers, 66 shorts
============  =============================  ==============================================

Size, structure, placement, design, bench, grid, crossings, equiv,
coverage, rtl, mutants, macros, parasitics, corners, gatesim, power,
exceptions, constrained, sdc and goals passed. The rtl check proved all 677
outputs and the next states of all 30,228 registers equal to the RTL, with
no point left to random cycles. The clean clone had no locked limits beside
it, so the lock check compared nothing in this run.

Timing
------

=========================  ===========================  ==================
Item                       Worst slack                  Failing endpoints
=========================  ===========================  ==================
setup, func, SS            -23.0 ps (TNS -200.3 ps)     28 of 64,959
output setup, func, SS     +19.9 ps                     0
setup, func, TT            +98.8 ps                     0
setup, func, FF            +144.8 ps                    0
hold, func, SS             +8.9 ps                      0
hold, func, TT             +2.5 ps                      0
hold, func, FF             -13.8 ps (TNS -386.4 ps)     120 of 61,793
setup, shift, SS           -23.0 ps (TNS -61.5 ps)      7
setup, shift, TT and FF    +232.2 ps and +367.8 ps      0
hold, shift, FF            -13.8 ps                     120
=========================  ===========================  ==================

The worst setup path runs from ``cdc.held_address[14]_reg`` into
``tables.core_rdata[13]_reg``, the register read of the core tables. The
net that global route took 565 um around the bank columns in signoff-2 is
gone with the row channels, and ``harq_ld_ready`` now leaves a flop with
19.9 ps to spare. The worst hold path at FF is a shift step inside the
turbo band buffer (``inner[1709]_reg`` to ``inner[1589]_reg``), 10 ps of
margin at global route having been too little for it.

Routing, DRC and LVS
--------------------

The 444 markers of sign-off's routing check are the router's last
count. 393 of them lie between x 5 and 60 um and y 0 and 50 um, and 321
in the box of route-4 (x 21 to 53, y 7 to 39 um). The nets there are the
select lines of the core tables' read multiplexer, each driving 28 to 37
``OA33x2`` inputs, and the cells are packed: 3,000 cells with 13.3 signal
pins per um2 in the box, against 9.5 in a box of the same size east of the
AHB pins. The two DRC rules and the 40 LVS shorts lie in the same corner.

Own checks on the same build
----------------------------

=========================  ======  ================================================
Script                     Result  Figure
=========================  ======  ================================================
check_slvt.py              pass    11.2%, 12,629 of 112,671 standard cells
check_straps.py            pass    M6 23.8%, M7 23.9% of tracks
check_clock_tree.py        fail    ``clk`` insertion delay 476.2 ps at SS (293.0 to
                                   476.2 ps, skew 183.2 ps); ``hclk`` 84.3 ps
check_gds_layers.py        pass    no shape on M8, M9, V7 or V8
check_floorplan.py         pass    every target met on the placed design
scan_shift.sh              pass    46 chains of 132 to 669 flops, 30,228 in all
xcheck.sh                  pass    on the synth-8 netlist
=========================  ======  ================================================

The design holds 100,289 cells at synthesis and 112,671 standard cells
after the flow, on a die of 217.296 x 345.6 um (75,097.5 um2). Stage
times were 128 s for synthesis, 939 s for global placement, 339 s for the
tree, 1,164 s for global route and 3,435 s for the detailed route.

Not judged
----------

No timing ECO ran, so neither the slew misses nor the last setup and hold
misses were repaired on the extracted design. The ir check now fails
where ir-3 measured 2.71% on an earlier design. Its worst point sits at
the clock tree buffer ``clock_node_72``, and the bump lattice is already at
the finest pitch that the 50 um rule between bumps of one net allows, so
the grid below the bumps must carry the rest. The DRC deck ran on 154 of
the die's 770 windows, as sign-off chooses them.
