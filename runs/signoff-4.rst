signoff-4: the pipelined register read through sign-off
=======================================================

This run took two changes through every stage and sign-off: the core
tables' register read with a registered decode ahead of the 64-word
multiplexer (commit ``7786f25``), and scan stitching that removes the 46
buffers of the tied scan outputs (``2c3c79e``). It ran in the working
build at commit ``57a735e``, from synthesis to global placement first with
the pin-dense padding of grt-9 and then, after that run was stopped, again
from placement with the padding at 0. The route ran with 14 threads. The
stages of ``make signoff`` after the route then ran by hand to save time:
``make gds``, then ``make views`` beside ``signoff run signoff/rdm.toml
--record``, then the own checks. The timing ECO was off.

The sign-off command took 63 minutes and ended::

    SIGNOFF FAIL rdm (not signed off): 20 passed; failed: crossings, ir;
    open: routing, drc, lvs, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The run failed by a wide margin, and the register read change has been
reverted since (commit ``963619e``). The scan-out fix stays.

What went wrong
---------------

The new netlist placed the core tables more densely in the south-west
corner than the release did. Between x 40 and 80 um and y 0 and 40 um the
cells cover 52.8% of the area against 47.8%, with 322 gate clones against
218 (``cts.odb`` of each build). Setup after the tree already stood at
-107.7 ps, worst at the turbo output gate's enables (grt-9). The hold
repair at global route then inserted 5,552 buffers, up to its limit of 10%
more cells, and the timing at the end of the stage read::

    worst slack max -537.34
    worst slack min -14.20
    tns max -107117.40

The detailed router left 2,072 violations after its five passes, 1,668 of
them in x 0 to 80, y 0 to 40 um. Over the die, 945 are end-of-line
keep-outs and 318 shorts.
On the extracted design the worst setup path runs from
``tables.read_word[3]_reg`` into ``tables.core_rdata[12]_reg`` through
wires detoured around that corner. The register read change also broke a
crossing rule: the decode flops take the crossing's held address every
cycle, without a qualifier from the synchronized request, and the
``crossings`` check fails on them.

Results
-------

=====================  ================================  ================================
Check                  signoff-3 (release)               signoff-4
=====================  ================================  ================================
setup, func, SS        -23.0 ps, 28 endpoints            -510 ps, 1,316 endpoints
setup, func, TT        +98.8 ps                          -255.4 ps, 48 endpoints
setup, func, FF        +144.8 ps                         -116.2 ps, 7 endpoints
output setup, SS       +19.9 ps                          -53.2 ps, 57 of 723
hold, func, FF         -13.8 ps, 120 endpoints           -41.2 ps, 958 endpoints
hold, func, SS         +8.9 ps                           -17.2 ps, 16 endpoints
slew at SS             288 pins (worst 721 ps)           853 pins (worst 990 ps)
capacitance            none                              1 pin, 49.7 fF against 46.1 fF
port skew at SS        67.0 ps, 8 registers              117.8 ps, 405 of 3,225
clock slew at TT       75.4 ps, 12 pins                  158.3 ps, 21 pins
router violations      444                               2,072
routing shorts         66                                305
LVS shorts             40                                79
DRC                    M2.S.6 10, M3.S.6 1               M2.S.6 51, M3.S.6 68, M4.S.2 26,
                                                         M5.S.2 8, V4.S 3, V6.S 1
crossings              pass                              fail (held address, scan end)
ir                     VDD 2.53%, VSS 3.17%              VDD 2.57%, VSS 2.70%
=====================  ================================  ================================

Both nets met 3% on this layout, the worst at the descriptor tables, and
the ir check failed only because its pending row had nothing left to
cover. The drop depends on where the clock buffers land (ir-4), so the row
stays for the design of the current commit, whose placement is the
release's.

The second crossing failure is a scan chain that ends on the first stage
of a synchronizer (``cdc.event_toggle_sync.data_stage[1]_reg`` feeds
``scan_out[45]``). Stitching keeps such a stage off the end of a chain,
but the chain reorder of the cts stage moved it back there. The release's
placement does not hit the case, and the reorder has not been fixed yet.

Not checked
-----------

``runs/signoff.csv`` was returned to the release's figures after the
run's ``--record`` wrote it, since the design of this run is no longer the
one that the commit builds. The own checks ran after the sign-off command,
and their results are not recorded here. The ECO was not run on this
design.
