signoff-6: padded legalization, narrow taps and the timing ECO
===============================================================

This run took four flow changes through every stage and sign-off, on the
release's RTL:

- legalization keeps one free site beside every cell
  (``DETAIL_PAD_SITES`` 1) and two beside the pin-dense cells of crowded
  bins (``PIN_DENSE_PAD_SITES`` 2), in place of one site beside those
  cells alone,
- only the 22 nets from the port buffer down to the nodes above the taps
  take the wide trunk rule (``CLOCK_TRUNK_LEVELS`` 3), and the 128 taps'
  own nets keep the default rule,
- clock gate clones and leaf buffers drive groups of at most 30 um of
  width plus height (``CLOCK_LEAF_SPAN_UM``, 40 um before),
- the timing ECO runs (``ECO_ROUNDS`` 1).

``make route`` ran in the working build from placement on, since global
placement had not changed, and ``make signoff`` from there at commit
``a1a4a7a``. The route ran on 14 threads alone on the machine.

Route stage
-----------

The tree stage ended at -35.49 ps setup and +4.99 ps hold with 2,846
gate clones for local groups. Global route ended without overflow at
-29.91 ps setup and +6.13 ps hold after 954 hold buffers (route-6:
-24.75 ps, +9.90 ps, 202 buffers). The router's passes left::

    [INFO DRT-0199]   Number of violations = 67456.
    [INFO DRT-0199]   Number of violations = 16016.
    [INFO DRT-0199]   Number of violations = 13992.
    [INFO DRT-0199]   Number of violations = 1713.
    [INFO DRT-0199]   Number of violations = 490.

ECO route
---------

The ECO first took the wires off the changed nets only, 1,899 of the
3,256 that the repair touched, and routed them beside the old wires. The
detailed router stopped in its first pass at a pin of a cell that the
repair had not touched, and each following attempt, with that pin's net
taken off as well, stopped at a new pin::

    [ERROR DRT-1231] Pin turbo_out.band_half\[1\].band_stream\[1\].inner\[927\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin arbiter.g_slot\[2\].store_block\[74\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin tables.g_parity\[1\].g_layout\[4\].g_word\[2\].row_base_pair\[6\]_reg/D does not have access point

Each attempt used about 40 GB and stopped after 3 to 12 minutes of its
first pass. The fourth attempt was stopped by hand, and the stage now
takes the wires off every signal net after the incremental global route
and routes them all again from their guides (commit ``a1a4a7a``). The
make was started again from the extraction, and the repair gave the same
cells as before.

The full second route took 4,355 s and left 471 violations after five
passes (68,200 after the first), against 490 in the route stage.

The repair itself, on the routed design's extraction, read::

    eco: routed timing
    worst slack max -67.68
    worst slack min -30.79
    [INFO RSZ-0038] Inserted 43 buffers in 40 nets.
    [INFO RSZ-0032] Inserted 1309 hold buffers.
    [INFO RSZ-0051] Resized 238 instances: 33 up, 0 up match, 0 down, 205 VT
        final |  ... |  -25.788 | ... | 12 | combiner.access_row\[7\]_reg/D

Sign-off
--------

The sign-off command ended::

    SIGNOFF OPEN rdm (not signed off): 22 passed; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

=======================  ==============================  ==============================
Check                    signoff-5                       signoff-6
=======================  ==============================  ==============================
setup, func, SS          -21.3 ps, 59 endpoints, TNS     -51.4 ps, 180 endpoints, TNS
                         -483.1 ps                       -2,710 ps
setup, func, TT / FF     +91.3 / +133.5 ps               +79.2 / +128.6 ps
setup, shift, SS         -21.0 ps, 7 endpoints           +1.0 ps
hold, FF                 -19.9 ps, 128 endpoints         -36.8 ps, 5 endpoints
hold, TT                 -4.2 ps, 1 endpoint             -15.4 ps, 1 endpoint
hold, SS                 +9.6 ps                         +11.2 ps
slew at SS               173 pins, worst 382.6 ps        167 pins, worst 497.1 ps
capacitance              none over                       none over
insertion delay, SS      395.2 ps, skew 104.0 ps         429.6 ps, skew 150.1 ps
port skew, SS            38.1 ps, none over              81.7 ps, 65 of 3,223 over
clock slew, TT           112.8 ps on 8 pins              met
router violations        1,979 (1,431 on the trunk)      490 after the route, 471
                                                         after the ECO (38 on the
                                                         trunk)
routing markers          1,951 markers, 76 shorts        471 markers, 64 shorts
DRC rules failing        9                               4 (16 markers)
LVS shorts               37                              26
IR drop VDD / VSS        2.51% / 2.64%                   2.55% / 2.68%
SLVT share               11.5%                           11.8%
power, workload          110.1 mW                        112.5 mW
=======================  ==============================  ==============================

Among the own checks only ``scripts/check_clock_tree.py`` fails::

    check_clock_tree: clk: 30110 sinks, arrival min 279.5 max 429.6 mean 336.9 ps, skew 150.1 ps, insertion delay 429.6 ps

What each change did
--------------------

The padding and the narrow taps took the router's violations from 995
(route-6) to 490, and those on trunk nets from 206 to 16. DRC went from
nine rules to four, with 16 markers, and the LVS shorts from 37 to 26.
The south-west corner did not clear, though. 423 of the 471 markers lie
between x 5 and 60 um and y 0 and 50 um, and 164 in a strip 4 um wide at
x 40 to 44 um and y 20 to 30 um, below the south-east corner of the bank
at the foot of column A. The 10 um bins there hold 15.3 signal pins a
square micrometre against a median of 8.3, but other bins as dense show
few markers, and the clock pins of the tables' gate clones are no denser
there than elsewhere, so neither explains the strip alone.

The narrow taps cost the clock tree. On default wires the taps reach
their gate clones and leaf buffers with up to 60 ps more delay, the skew
over the sinks grew from 104.0 to 150.1 ps, and the insertion delay from
395.2 to 429.6 ps. The port registers spread past the port skew bound
again (81.7 ps on 65 of 3,223), and the worst setup path now gains 66 ps
of negative skew, launched at 344.5 ps from ``clock_leaf_17`` and captured
at 278.5 ps under ``clock_node_90``::

    fail setup/func/SS: -0.051412 ns (at least 0), combiner.accept_request[154]_reg/QN to combiner.access_row[7]_reg/D; 180 of 65449 endpoints miss, by 2.71 ns in all

The leaf span of 30 um met the clock slew bound at TT, which missed by
52.8 ps in signoff-5.

The ECO took the hold misses at FF from 128 endpoints to 5 and met shift
setup. Its own timer read -25.8 ps of setup after the repair, on the first
route's parasitics, while sign-off found -51.4 ps after the second route.
The 167 slew misses at SS are mostly the test enables of the turbo band
gate's clones, worst 497.1 ps, which the repair leaves since the enable
is held constant in the function mode.

Next
----

The taps need a wire of low resistance that does not crowd the corners:
the rule on M5 to M7 only, with M4 at the default width, would keep the
delay of the wide taps without the ``Rect Only`` markers at their pins.
The south-west strip needs a cause found at the wires themselves, and a
lower placement density in that corner is the next trial. The ECO's
setup repair should run against the skew of the final tree.

Not checked
-----------

Whether the ECO's second route or the narrow taps cost more of the setup
was not separated. The cause of the south-west strip was not found. The
turbo gate clones' test enable nets were not traced.
