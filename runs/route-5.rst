route-5: pin-dense cells padded at legalization
===============================================

In signoff-3, 393 of the 444 routing markers and all 40 LVS shorts lie in
the south-west corner, between x 5 and 60 um and y 0 and 50 um. This run
finds what crowds that corner and takes the fix through detailed route.

Cause
-----

The nets named in the markers are the select lines of the core tables'
register read, the AND-OR multiplexer that picks one of 64 layout and
partition words for ``core_rdata``. Each select line drives 28 to 37
inputs of ``OA33x2`` cells, for example::

    net16416 29 _159062_(OA33x2).B2@44.3,10.5; _159058_(OA33x2).B2@44.1,10.8; ...
    net16432 37 _159050_(OA33x2).A2@48.3,11.3; _159024_(OA33x2).A3@49.3,15.4; ...

The multiplexer sits next to the AHB and scan input pins, and legalization,
which runs without padding, packs its cells edge to edge. On the cts
database of the release build (signoff-3):

=======================  =====================  ======================
Box of 32 x 32 um        South-west corner      Beside the AHB pins
                         (x 21 to 53, y 7 to    (x 120 to 152, y 7 to
                         39 um)                 39 um)
=======================  =====================  ======================
Cells                    3,000                  2,873
Cell area                45.6%                  48.0%
Signal pins per um2      13.3                   9.5
``OA33x2`` cells         771                    none in the top 25
=======================  =====================  ======================

Of the design's 1,665 ``OA33x2`` cells, 771 stand in that box. An
``OA33x2`` has seven signal pins on ten sites, and in the box 607 of 1,213
cells with at least five signal pins at 0.6 or more a site touch a
neighbour. The router must reach those pins on M2 past each other's
line ends, and the end-of-line keep-outs on M2 are the largest class of
marker.

Fix
---

Legalization can now keep one site free on each side of the pin-dense
masters, ``PIN_DENSE_MASTERS`` in ``flow/settings.mk`` (``AND4x``, ``AND5x1``,
``OR4x``, ``OR5x1``, ``AO32x``, ``AO33x2``, ``OA33x2``, ``OA211x2`` and
``AO221x1``), with ``set_placement_padding -masters`` in every stage that
legalizes (placement, the tree, global route and the ECO). Global
placement already pads every cell by one site, so it did not change. The
padding covers 9,058 cells and costs about 265 um2 of row space. With it no
padded cell touches a neighbour, in the box or elsewhere, while the number
of cells in the box stays the same.

Results
-------

The run started from the release build's ``global_placed.odb`` at commit
``3c10aac``, with the padding as the only change, and ran placement, the
tree, global route and five router passes on the same threads. Sign-off
then ran its slack, electrical, clocks, routing, DRC and LVS checks on it
(``signoff run --only``), and the figures of signoff-3 stand beside them.

The router's passes left these violations::

    [INFO DRT-0199]   Number of violations = 65706.
    [INFO DRT-0199]   Number of violations = 16257.
    [INFO DRT-0199]   Number of violations = 14661.
    [INFO DRT-0199]   Number of violations = 1587.
    [INFO DRT-0199]   Number of violations = 306.

=============================  ==========================  ==========================
Item                           signoff-3, no padding       route-5, one site
=============================  ==========================  ==========================
Setup at global route, SS      -27.82 ps (TNS -247.96)     -41.90 ps (TNS -2,969.79)
Hold buffers at global route   2,335                       794
Violations after pass 1        67,098                      65,706
Violations after pass 5        444                         306
In the box x 21 to 53, y 7     321                         239
to 39 um
Router shorts                  66                          37
Sign-off shorts                66                          36
DRC                            M2.S.6 10, M3.S.6 1         M2.S.6 3, M3.S.6 2
LVS shorts                     40                          31
Setup, func, SS                -23.0 ps on 28 (TNS         -45.4 ps on 192 (TNS
                               -200.3 ps)                  -2,254 ps)
Hold, func, FF                 -13.8 ps on 120             -15.4 ps on 151
Slew misses at SS              288                         214
Port skew at SS                67.0 ps on 8 registers      56.2 ps on 6 registers
Clock slew at TT               75.4 ps on 12 pins          107.0 ps on 2 pins
Wire                           1,547,072 um                1,548,091 um
Route stage                    3,435 s                     3,290 s
=============================  ==========================  ==========================

The padding removed about a third of the markers and nearly half of the
shorts, but 239 of the 306 markers still lie in the same box, so packed
cells are only part of the cause. The rest is the multiplexer itself: 64
words of 32 bits reduced through AND-OR cells whose select lines each reach
about 30 pins in a few square micrometres. Setup lost 22 ps, and the worst
path moved to ``turbo_out.read_request[14]_reg`` into
``arbiter.g_fetch[1].queue_bank[3]_reg``, far from the padded corner. The
placement changed everywhere the 9,058 padded cells stand, and the same
endpoint, ``ldpc_out.filler_end[14]_reg``, already ended the setup repair at
global route 15 ps worse. Since the release is judged on timing as well as
routing, ``PIN_DENSE_PAD_SITES`` stays at 0 and the padding is recorded here
as a measured option.

The next fix belongs in the tables' register read: a read that takes one
more cycle, with the word selected from a registered address, would leave
the select lines with a cycle of their own and let the multiplexer spread.
That changes the RTL and the register access latency, so it needs the bench,
coverage, mutants and equivalence again.

Not checked
-----------

One run is not enough to tell how much of the setup loss comes from the
padding and how much from the new placement as such; no run with the
padding and another start was made. The ir, power and gate-level checks
were not run on this database, and no ECO ran. The run's build is not the
release, whose figures remain those of signoff-3.
