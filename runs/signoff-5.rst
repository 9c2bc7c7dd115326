signoff-5: wide clock trunk, SRAM grid halo and crowded-bin padding
===================================================================

This run took three flow changes of commit ``042a006`` through every stage
and sign-off, on the release's RTL:

- the clock tree of cts-8, with 128 taps (``CLOCK_TREE_FANOUTS`` 4 4 8),
  no repeaters on the way from the port, and its 150 trunk nets under the
  non-default rule ``clock_trunk`` of double width and spacing on M4 to M7,
- the SRAM power grid with a halo of 0.5 um instead of 1.0 um (ir-4),
- padding of one site beside the pin-dense cells of each 10 um bin with
  more than 12 signal pins a square micrometre (3,034 cells in 39 bins at
  placement, 3,175 in 42 at the tree).

The cts chain reorder now also keeps a synchronizer's first stage off a
chain's end. ``make signoff`` ran in the working build from synthesis. It
was stopped once after the route, when the ECO was set back to off
(``beb92dd``), and started again from there, so the route was not redone.
Global placement gave the same cell locations as the release's, all
111,326 of them.

The sign-off command ended::

    SIGNOFF FAIL rdm (not signed off): 21 passed; failed: ir; open: routing,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The ir check failed only because its pending row had nothing left to
cover. Both rails now meet 3%.

What improved
-------------

The tree reached -30.14 ps setup and +5.00 ps hold at the end of the tree
stage, as in cts-8. Global route needed 367 hold buffers, against 2,335 in
the release, and ended at -23.28 ps setup and +10.05 ps hold without
overflow. On the extracted design the latest ``clk`` sink arrives at
395.2 ps, against 476.2 ps, and every port register now lies within the
port skew bound::

    check_clock_tree: clk: 30110 sinks, arrival min 291.1 max 395.2 mean 334.2 ps, skew 104.0 ps, insertion delay 395.2 ps
    pass port_skew/func/SS/clk | 0.038147 ns (at most 0.04715), passthru.out_data[213]_reg/CLK at 0.3478, mean 0.3097; 0 of 3225 port registers over

The worst drops of both rails moved from the clock buffer beside a bank
to the descriptor tables::

    pass drop/VDD | 2.5064 % (at most 3), 17.5 mV at tables.g_table[0].descriptors.macro (99.512, 47.52)
    pass drop/VSS | 2.6447 % (at most 3), 18.5 mV at tables.g_table[1].descriptors.macro (99.512, 70.896)

What went wrong
---------------

The kit allows only certain wire widths on each routing layer. On M4 and
M5 these are 0.024, 0.12, 0.216 um and up, and on M6 and M7 0.032, 0.16,
0.288 um and up, and each layer takes only rectangles. A trunk of double
width is therefore illegal. The router left 1,979 violations after its
five passes (82,377 after the first), and 1,431 of them lie on trunk
nets, among them 949 ``Rect Only`` on M4, 405 on M5 and 12 on M6.
Sign-off's DRC finds the same wires::

    fail rule/M4.W.3 | 549 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    fail rule/M4.AUX.3 | 168 of 'M4 may not bend'
    fail rule/M5.AUX.3 | 50 of 'M5 may not bend'
    fail rule/M5.W.3 | 39 of 'M5 horizontal width may not be an even integer multiple of its minimum width'

The 548 other violations stand against 444 in the release. 406 of them
lie between x 5 and 60 um and y 0 and 50 um, and 328 in the box of route-5
(x 21 to 53, y 7 to 39 um), against 321 in the release. The crowded-bin
padding therefore did not relieve the south-west corner. Padding all
pin-dense cells had taken that box to 239 (route-5).

Results
-------

=======================  ==============================  ==============================
Check                    signoff-3 (release)             signoff-5
=======================  ==============================  ==============================
setup, func, SS          -23.0 ps, 28 endpoints, TNS     -21.3 ps, 59 endpoints, TNS
                         -200.3 ps                       -483.1 ps
setup, func, TT / FF     +98.8 / +144.8 ps               +91.3 / +133.5 ps
setup, shift, SS         -23.0 ps, 7 endpoints           -21.0 ps, 7 endpoints
hold, FF                 -13.8 ps, 120 endpoints         -19.9 ps, 128 endpoints
hold, SS                 +8.9 ps                         +9.6 ps
hold, TT                 met                             -4.2 ps on 1 endpoint
slew at SS               288 pins, worst 721 ps          173 pins, worst 382.6 ps
capacitance              none over                       none over
insertion delay, SS      476.2 ps                        395.2 ps
port skew, SS            67.0 ps on 8 registers          38.1 ps, none over
clock slew, TT           75.4 ps on 12 pins              112.8 ps on 8 pins
router violations        444                             1,979 (548 off the trunk)
routing shorts           66                              76
DRC rules failing        2 (11 markers)                  9 (6 from the trunk width)
LVS shorts               40                              37
IR drop VDD / VSS        2.53% / 3.17%                   2.51% / 2.64%
power, workload          112.2 mW                        110.1 mW
SLVT share               11.2%                           11.5%
crossings                pass                            pass
=======================  ==============================  ==============================

The worst setup path runs from ``ldpc_out.read_request[14]_reg`` into
``arbiter.g_fetch[0].queue_bank[0]_reg``, and the worst hold paths lie
inside the turbo band buffer, as in the release. The eight clock pins over
the slew bound belong to ``tables.g_parity[0]`` registers, and the worst
slew misses are scan inputs and the test enables of the turbo band gate's
clones.

Next
----

The trunk needs a rule of legal widths, 0.12 um on M4 and M5 and 0.16 um
on M6 and M7 (run route-6 has since routed it), or a routing of its own on
M6 and M7, whose default wires have about 40% less resistance than those
of M4 and M5. The timing ECO
(off in this run) is still the fix for the remaining setup, hold and slew
misses. The crowded-bin padding should give way to a fix of the core
tables' register read itself.

Not checked
-----------

The ECO did not run. The own clock tree check read the extracted design,
whose trunk wires are of illegal width, so its figure would change with a
legal rule. The causes of the eight clock slew misses were not traced.
