signoff-7: thinner register-read corner, taps wide above M4, ECO order
======================================================================

This run took five changes through every stage and sign-off, on the
release's RTL:

- global placement caps the density of the register-read corner, x 30 to
  60 um and y 0 to 40 um, at 65% (``SPARSE_BOX_UM``,
  ``SPARSE_BOX_DENSITY``, run place-7),
- the 128 taps' own nets take a rule of their own, ``clock_tap``, wide on
  M5 to M7 and at the default width on M4,
- design repair at global route and in the ECO aims 20% under the slew
  limit (``SLEW_MARGIN_PCT``),
- the ECO estimates every net from placement before it reads the routed
  parasitics, so that new nets are timed on an estimate, and repairs
  setup, with a 20 ps margin, before hold,
- global route and the ECO route every net globally again after their
  repairs, in place of an incremental route.

``make signoff`` ran in the working build from global placement on. The
first attempt and one ECO stopped on errors that the later commits fix,
as told below, and each restart took up from the stage that had changed.
The route ran on 14 threads alone on the machine.

Global placement and the tree
-----------------------------

Global placement ended at the same area as trial B of place-7
(``Final placement area: 23720.78 (+0.47%)``), so the box holds 7.5
signal pins a square micrometre. Placement ended at +8.95 ps (+10.93 ps in
signoff-6). The tree stage built 2,933 gate clones and 365 leaf buffers
under 128 taps of 28 to 29 drivers, and ended at -42.94 ps setup and
+5.02 ps hold (-35.49 ps and +4.99 ps in signoff-6). Its worst path runs
from the input ``turbo_ready`` into the enable of ``turbo_out.out_gate``.

Global route
------------

Design repair with the slew margin found 191 nets over and inserted 364
buffers in 187 of them, and setup repair took the worst slack from
-79.2 ps to -24.3 ps. After 444 hold buffers, the incremental route of
the changed nets stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report lists 106 edges one or two tracks over capacity, 80 of them in
x 70 to 100 um and y 0 to 30 um, where the cells that left the capped box
went. The first route of the stage had reached no overflow only after
nine rip-up iterations. The stage now routes every net again after hold
repair (commit ``ddb4a99``), and the ECO does the same (commit
``179ff34``). The second route ended without overflow, but on its own
parasitics setup read -63.69 ps (TNS -5.03 ns) and hold -8.21 ps, from
-24.3 ps after the repair on the first route's.

Route stage
-----------

The router's passes left::

    [INFO DRT-0199]   Number of violations = 69059.
    [INFO DRT-0199]   Number of violations = 14621.
    [INFO DRT-0199]   Number of violations = 12792.
    [INFO DRT-0199]   Number of violations = 819.
    [INFO DRT-0199]   Number of violations = 92.

The route took 4,084 s, against 490 violations in 4,266 s in signoff-6.

ECO
---

The first ECO stopped in design repair with ``[ERROR EST-0104]
inconsistent parasitics state``. Two copies of the stage up to design
repair ran side by side on the routed database: the one that took the
fill out before the placement estimate passed, and the one that took it
out after failed again. The stage now takes the fill out first (commit
``b995146``). The repair then read::

    eco: routed timing
    worst slack max -105.02
    worst slack min -99.63
    [INFO RSZ-0038] Inserted 185 buffers in 143 nets.
        final |  ... |  -23.803 | ... | 61 | turbo_out.out_gate.gate/ENA
    [INFO RSZ-0032] Inserted 2374 hold buffers.
    eco: 7236 nets changed
    eco: no overflow

The hold miss of -99.63 ps before the repair lies under one tap. Its
node, ``clock_node_89``, switches 135 ps after its parent at FF, where the
taps of the launching side take 21 ps, and the
level above it, ``clock_node_86_net``, has the highest wire resistance
of the tree's nets in the extraction, 8.9 kOhm summed over its segments
against a median of 4.0 kOhm.

The second route from the kept guides left::

    [INFO DRT-0199]   Number of violations = 71368.
    [INFO DRT-0199]   Number of violations = 15329.
    [INFO DRT-0199]   Number of violations = 13441.
    [INFO DRT-0199]   Number of violations = 1034.
    [INFO DRT-0199]   Number of violations = 131.

It took 4,887 s, against 471 violations in 4,355 s in signoff-6.

Sign-off
--------

The make built every stage and ran the own checks. Its own call of the
sign-off command found the sign-off run that had been started beside it,
on the same database with the same command once the GDS was written, and
stopped::

    SIGNOFF ERROR: another run is using /var/cache/rdm-build/signoff/full; give another --out

The figures below are that sign-off run's. It ended::

    SIGNOFF OPEN rdm (not signed off): 22 passed; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

=======================  ==============================  ==============================
Check                    signoff-6                       signoff-7
=======================  ==============================  ==============================
setup, func, SS          -51.4 ps, 180 endpoints, TNS    -47.9 ps, 145 endpoints, TNS
                         -2,710 ps                       -2,866 ps
output setup, func, SS   met                             -15.5 ps on 19 of 723
setup, func, TT / FF     +79.2 / +128.6 ps               +67.8 / +115.7 ps
output setup, TT / FF    met                             +46.3 / +72.3 ps
setup, shift, SS         +1.0 ps                         +9.4 ps
hold, FF                 -36.8 ps, 5 endpoints           -27.4 ps, 110 endpoints
hold, TT                 -15.4 ps, 1 endpoint            -3.7 ps, 3 endpoints
hold, SS                 +11.2 ps                        +15.9 ps
slew at SS               167 pins, worst 497.1 ps        3 pins, worst 377.1 ps
slew at TT / FF          144 / 208 pins                  met
capacitance              none over                       none over
insertion delay, SS      429.6 ps, skew 150.1 ps         469.4 ps, skew 190.9 ps
port skew, SS            81.7 ps, 65 of 3,223 over       109.0 ps, 66 of 3,227 over
clock slew, TT           met (49.0 ps)                   met (48.8 ps)
router violations        490 after the route, 471        92 after the route, 131
                         after the ECO                   after the ECO
routing markers          471 markers, 64 shorts          122 markers, 10 shorts
DRC rules failing        4 (16 markers)                  4 (8 markers)
LVS shorts               26                              9
IR drop VDD / VSS        2.55% / 2.68%                   2.55% / 2.67%
SLVT share               11.8%                           11.7%
power, workload          112.5 mW                        112.9 mW
=======================  ==============================  ==============================

Among the own checks only ``scripts/check_clock_tree.py`` fails::

    check_clock_tree: clk: 30110 sinks, arrival min 278.5 max 469.4 mean 346.9 ps, skew 190.9 ps, insertion delay 469.4 ps

The straps take 23.8% and 23.9% of the M6 and M7 tracks, no shape lies
on M8, M9, V7 or V8, the floorplan check passes, the 46 chains shift and
the reset check passes.

What each change did
--------------------

The density cap did what it was for. The route stage ended with 92
violations instead of 490 and the ECO's route with 131 instead of 471.
Sign-off's routing markers fell from 471 to 122, of which 46 lie in the
south-west corner, and the LVS shorts from 26 to 9. It moved cells
east, though, and the incremental route of the hold buffers overflowed there, which the full
second route cured at a cost in setup at global route (-24.3 to
-63.7 ps). The register-read crossing into ``tables.core_rdata`` now has
little slack left in the tree stage (+2.6 ps).

The ECO's changes closed the faults that they were aimed at. The test
enables of the turbo band gates no longer miss their slew, and the slew
misses at SS fell from 167 to 3. Two of the three are the inputs of
repeaters that the ECO itself inserted and timed on placement estimates
(``wire27286`` and ``wire27213``, which the routed database before the
ECO does not hold). The hold miss at the scan input of
``passthru.out_data[213]_reg`` is gone.

The taps' rule did not bring the port skew back, and one net of the
trunk came out slow in this run. ``clock_node_86_net``, a net of the third tree level
that also feeds three SRAM clock buffers, has 13.7 um of M2 and 4.7 um of
M3 among its 291 um of wire. Two of its taps on the paths read,
``clock_node_89`` and ``clock_node_94``, switch 135 ps and 127 ps after
it at FF, where the other taps on those paths take 21 to 49 ps. The
five worst hold paths at FF are all captured below one of them. The ten latest sinks at SS, up to 469.4 ps, and the port
register furthest from the mean, ``arbiter.g_slot[2].store_block[77]_reg``,
hang below ``clock_node_89``. In the final DEF the net's M2 wire is a
row of jogs of about 0.4 um between short M3 stubs, near y 201, 216 and
225 um among other places, with 18 cuts on V2 and 6 on V1. Why the router
took the net down to M2 was not traced.

Next
----

Give the trunk's nets a lowest layer of M4 up to their pins' stacks, or
keep the SRAM clock buffers off the trunk's third level, and find the M2
run of ``clock_node_86_net`` in the layout. Register the turbo gates'
enables, or give the clock gate clones their enables from a register,
since the five worst setup paths of the core clock end at clone
enables. In the ECO, read the constraints
again after the extracted parasitics, so that the port budgets count
from the extracted mean clock arrival, which was not tested.

Not checked
-----------

The layout of ``clock_node_86_net`` was read from the DEF only, not in a
picture. Whether the ECO's choice of the reference register for the port
budgets differs from sign-off's was not checked. The register-read
crossing was not timed after the route apart from sign-off's slack check,
which it passes.
