signoff-2: sign-off of the cts-6 tree after five router passes
===============================================================

``signoff run signoff/rdm.toml --record`` ran on the route-3 build at
commit ``9757cdf``: the synth-7 netlist, the clock tree of cts-6, five
passes of the detailed router and no timing ECO. Both modes were timed at
SS, TT and FF with parasitics extracted from the layout. The run took 61
minutes, most of it in the routing check. The verdict is::

    SIGNOFF FAIL rdm (not signed off): 14 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir, constrained; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The eight failed checks each passed every item of their own and failed
only on the pending row that signoff-1 had left for them, which sign-off
wants removed once nothing fails under it. Those rows are now gone, so
every check that fails is on the pending list. ``runs/signoff.csv`` holds
the 15 recorded figures.

Results
-------

===========  =============  ==================================================================
Check        signoff-1      signoff-2
===========  =============  ==================================================================
structure    fail           pass, apart from the stale pending row
crossings    fail           pass, apart from the stale pending row
constrained  fail           pass, apart from the stale pending row
equiv        fail           pass, apart from the stale pending row
rtl          fail           pass, apart from the stale pending row; 2,183 of 92,220 points
                            rest on 20,000 random cycles
gatesim      fail, 12/24    24 of 24 cases pass on the final netlist
power        error          110.95 mW on the workload (79.87 mW of it in the SRAMs)
ir           error          5.40 mV on VDD, 0.77%, fed over the 123 M7 pin shapes
slack        fail           setup -260.4 ps, hold -62.0 ps at FF, see below
electrical   fail           263 slew misses at SS, worst 1.453 ns against 320 ps
clocks       fail           port skew 57.2 to 61.0 ps against 47.2 at 1 or 2 of 3,225
                            port registers, clock slew 69.9 ps against 60 on 4 pins
drc          fail, 20 of    4 rules (M2.S.6 13, M3.S.6 23, M4.S.2 6, M4.AUX.3 2 markers)
             23 rules
lvs          2,873 shorts   52 shorts
routing      12,985 shorts  824 router markers and 106 shorts
===========  =============  ==================================================================

Lock, design, bench, coverage, mutants, size, placement, grid, macros,
parasitics, corners, sdc, exceptions and goals passed in both runs.

Timing
------

=========================  =============================  ==================
Item                       Worst slack                    Failing endpoints
=========================  =============================  ==================
setup, func, SS            -260.4 ps (TNS -3.444 ns)      111 of 64,203
output setup, func, SS     -123.3 ps                      2 of 723
setup, func, TT            -89.9 ps                       1
setup, func, FF            -10.9 ps                       1
hold, func, SS             -34.4 ps                       43 of 61,037
hold, func, TT             -46.0 ps                       311
hold, func, FF             -62.0 ps (TNS -15.35 ns)       1,235
output hold, func, FF      met                            0
setup, shift, SS           -28.6 ps                       9
hold, shift, FF            -62.0 ps                       1,235
=========================  =============================  ==================

The worst setup path ends in ``combiner.add_old[64]_reg`` through the
net ``_080860_``, whose route runs 565 um around the bank columns for 69 um
of distance (route-3). The same net and its neighbours carry the worst
slew and capacitance misses. The five worst hold paths end at scan inputs
(``SI``) of flops, where a chain steps between two leaves of the tree. Hold
after the tree had been repaired to 5 ps on placement parasitics, and no
repair has run on the routed design.

Own checks on the same build
----------------------------

=========================  ======  =============================================
Script                     Result  Figure
=========================  ======  =============================================
check_slvt.py              pass    13.4% of 108,438 cells
check_straps.py            pass    M6 23.8%, M7 23.9% of tracks
check_clock_tree.py        fail    insertion delay 443.9 ps, skew 137.4 ps
check_gds_layers.py        pass    no shape on M8, M9, V7 or V8
check_floorplan.py         pass    every target met on the placed design
scan_shift.sh              pass    46 chains shift on the final netlist
xcheck.sh                  pass    on the synth-7 netlist
=========================  ======  =============================================

Not judged
----------

The IR check feeds each net over all its M7 pin shapes, which run along
the straps. The plan feeds the tile only at its edges, and the own estimate
with that feed is 9.61% at placement (run ir-2). The rtl check left 2,183
of its 92,220 points to random cycles, among them ``dmp_ready``. It notes 2,120 registers behind the ``[[retimed]]`` list,
such as ``input_stage.beats_left``, that never changed in those cycles, so
their next states are not tested by that check. No ECO ran, and the
hand-off views were written by ``make views`` on the routed database.
