signoff-1: first full sign-off of a routed design
=================================================

``signoff run signoff/rdm.toml --record`` ran on the route-2 build: the
synth-7 netlist, ``final.odb`` after one pass of the detailed router, and
the GDS streamed from it. Both modes, ``func`` and ``shift``, were timed
at SS, TT and FF with parasitics extracted from the layout. The run took
65 minutes, an hour of it in the routing check's tiles. The verdict is::

    SIGNOFF FAIL rdm (not signed off): 14 passed; failed: gatesim, equiv, rtl,
    structure, crossings, routing, power, ir, drc, lvs, slack, clocks,
    electrical, constrained; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``runs/signoff.csv`` holds the figures that the run recorded, written by
the sign-off command's ``--record``.

Results
-------

===========  ======  ==================================================================
Check        Result  Figure
===========  ======  ==================================================================
lock         pass    2 of 2
design       pass    14 of 14
bench        pass    16 of 16, LDPC entry 3,223 cycles, turbo drain 1,537 cycles
coverage     pass    lines 99.80%, branches 99.64%
mutants      pass    29 of 30, 20 of 20 in control logic
size         pass    2 of 2
placement    pass    4 of 4
grid         pass    7 of 7
macros       pass    11 of 11
parasitics   pass    3 of 3
corners      pass    11 of 11
sdc          pass    23 of 23
exceptions   pass    3 of 3
structure    fail    8 clock pins of cloned clock gates undriven
crossings    fail    318 registers whose clock takes no clock of the constraints
constrained  fail    the same 318 registers, 878 unconstrained endpoints
equiv        fail    318 registers' clocks differ from the synthesized netlist
rtl          fail    318 clocks, 2,475 next states and one output (``dmp_ready``) differ
gatesim      fail    12 of 24: every case fails on the final netlist, all pass on synthesis
power        error   the workload fails on the final netlist
ir           error   the workload fails on the final netlist
slack        fail    25 of 36, see below
electrical   fail    slew over the limit on 244 pins at SS, worst 662 ps against 320
clocks       fail    clock slew 339 ps at TT against 60, port skew 227 ps against 47
drc          fail    20 of 23 rules, on 154 of 770 windows
lvs          fail    2,873 shorts
routing      fail    43 of 47, router rules on M1 to M7 and 12,985 shorts
goals        pass    1 of 1
antenna      n/a     the kit states no antenna rules
faults       n/a     no planted fault is listed
record       n/a     14 figures written to ``runs/signoff.csv``
===========  ======  ==================================================================

Timing
------

=========================  =============================  ==================
Item                       Worst slack                    Failing endpoints
=========================  =============================  ==================
setup, func, SS            -75.7 ps (TNS -1.421 ns)       121 of 61,401
output setup, func, SS     -74.7 ps                       2 of 489
hold, func, SS             -213.7 ps                      125 of 58,235
hold, func, TT             -252.0 ps                      438
hold, func, FF             -283.4 ps (TNS -80.58 ns)      3,981
output hold, func, FF      -15.8 ps                       103 of 489
setup, shift, SS           -9.4 ps                        4
hold, shift, FF            -283.4 ps                      3,981
=========================  =============================  ==================

The worst setup path runs from the ``harq_sv_ready`` port into the turbo
formatter's output clock gate, and the worst output path from the core
reset into ``harq_ld_ready``. The worst hold path ends in an arbiter slot's
block store, whose gated clock comes through a leaf buffer of 234 ps.

Causes
------

Most functional failures have one cause. The tree builder cloned eight
clock gates, and the clock stage hung only the gates it had listed before
the build on their taps, so the clones and their 318 registers had no
clock (route-2). The clock stage now hangs every gate whose clock pin is
free. The rtl check's 2,475 differing next states were not examined
separately; they may follow from the same registers, and the next pass
shows whether the ``[[retimed]]`` list needs changes for the synth-7 RTL.

Timing, electrical and clock failures come from the clock tree: the gated
branches arrive up to about 300 ps after the free ones, and the gated
leaf nets of registers spread over the die carry slow edges. DRC and LVS
follow from the 106,435 violations that one pass of the detailed router
left. The routing check's largest classes are M2 end-of-line keep-out
(19,209), M3 corner spacing (9,496) and M3 metal spacing (6,885).

Own checks on the same build
----------------------------

=========================  ======  =============================================
Script                     Result  Figure
=========================  ======  =============================================
check_slvt.py              pass    12.5% of 119,356 cells
check_straps.py            pass    M6 23.8%, M7 23.9% of tracks
check_clock_tree.py        fail    insertion delay 787.4 ps, skew 498.0 ps
check_gds_layers.py        pass    no shape on M8, M9, V7 or V8
check_floorplan.py         pass    50.3% at floorplan, 213.0 x 341.3 um, 1.602
scan_shift.sh              fail    36 of 46 chains shift, 10 pass through the
                                   unclocked registers
xcheck.sh                  pass    on the synth-7 netlist
=========================  ======  =============================================

Not judged
----------

Power and IR drop could not run, since the workload fails on the final
netlist. The hand-off Liberty views first failed on a wrong flag in
``flow/views_liberty.tcl``, which is fixed, and were then written outside
``make``.
