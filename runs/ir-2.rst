ir-2: static IR drop and the M6 and M7 mesh
============================================

The rdm block is one tile of the chip's M6 and M7 mesh, 217.3 by 345.6 um,
fed only at the strap ends on its four edges. ``flow/ir.tcl`` solves VDD
and VSS at TT and 0.7 V with vectorless activity, 3 mW for each soft bank
and 1 mW for each descriptor table. On the placed database in the build
folder ``make ir`` reads::

    VDD  54.21 mV  7.74% of 0.7 V
    VSS  53.38 mV  7.63% of 0.7 V

The 56.8 mV of the pending list came from the place-4 database.

Power and current
-----------------

The solver takes 121 mW, which is 83.0 mW of cells and 38 mW of SRAMs, or
173 mA. The plan assumed 78 mW and 110 mA. The solver also leaves out
10,474 cells, the buffers from ``repair_design`` and ``repair_timing``,
because they have no supply net in ``placed.odb``. ``flow/place.tcl`` runs
no ``global_connect`` after repair, and only ``flow/route.tcl`` connects
them. They take 38.8 mW at TT, so the placed design draws 159.8 mW and
228 mA, which is 2.1 times the plan. The cells alone take 121.8 mW against
the plan's 40 mW. ``flow/ir.tcl`` now calls ``global_connect`` before it
solves, and on the unchanged database it reads 67.25 mV on VDD (9.61%) and
64.80 mV on VSS (9.26%).

=====================  ==========  ============  ==========
Load                   Plan        ``make ir``   All cells
=====================  ==========  ============  ==========
SRAMs                  38 mW       38 mW         38 mW
standard cells         40 mW       83.0 mW       121.8 mW
total                  78 mW       121 mW        159.8 mW
current at 0.7 V       110 mA      173 mA        228 mA
=====================  ==========  ============  ==========

Where the drop builds up
------------------------

Nearly all of the drop lies in the M6 and M7 mesh. The trials below change
one layer's resistance in the solver (``set_layer_rc``) on the unchanged
database and power of ``make ir``. With M6, M7 and V6 ideal the worst drop
falls to 3.89 mV, and M5, V5 and everything below account for 3.36 mV of
that. Halving M6's resistance takes 17.8 mV off VDD and halving M7's
9.5 mV, while the V6 cut arrays add only 0.2 mV.

==================================  ==========  ==========
Solver change                       VDD (mV)    VSS (mV)
==================================  ==========  ==========
none                                54.21       53.38
V6 ideal                            53.99       53.16
M5 resistance halved                50.89       50.08
M7 resistance halved                44.69       44.27
M6 resistance halved                36.42       36.45
M6, M7 and V6 ideal                 3.89        5.14
M5 to M7, V5 and V6 ideal           3.36        4.57
==================================  ==========  ==========

The drop map of VDD, as the worst drop in bins of 27 by 29 um, rises from
15 to 21 mV in the bins along the west and east edges to 54 mV in the
column from 81 to 109 um. Along that column it stays above 43 mV from 29
to 288 um, and falls to about 23 mV only in the bins next to the north and
south edges. The middle rows therefore draw their current through M6 from
the west and east edges, 108 um away. A 0.544 um strap of each net every
5.4 um gives M6 about 3.8 ohm a square for each net. A load of 2.3 uA per
um2 fed from two edges 217 um apart through such a sheet drops 51 mV at
the middle, the load times the sheet resistance times the width squared
over 8. A mesh at this share cannot carry this
current that far in from the edges, and the current is 1.6 times the
plan's (2.1 times with all cells).

The rest is local. With the mesh ideal, the worst cells are ``ICGx1``
clock gates of ``turbo_out``, which take 56 uW each at placement and drop
3.4 mV on their M1 and M2 rails and the vias up to M5. The SRAM grids add
little there (0.74 mV on a soft bank, 1.76 mV on a descriptor table), but
they matter once M6 straps lie far apart over the descriptor tables.

Fix
---

Wider or more M6 and M7 straps cannot do much under the 25% cap. A 0.544 um
strap is the widest in the deck's width table and takes 10 tracks, so the
cap allows at most 66 M6 and 41 M7 pairs, about 4% more metal than today
(trial c). The proposed grid therefore moves the straps to where they carry
the current. M6 pairs repeat every 3.072 um between about 102 and 242 um
from the die's south edge, whose rows only M6 can feed, and every 10.24 um
nearer the north and south edges, which M7 feeds. M7 pairs repeat every
3.648 um between about 53 and 165 um from the west edge and every 10.24 um
nearer the west and east edges. Core M5 straps widen from 0.12 to 0.216 um, since
halving M5's resistance took 3.3 mV off. The SRAM grids' M5 straps widen
from 0.12 to 0.408 um, since the descriptor table at 91 to 108 um, 69 to
91 um was the worst point of the banded grids and the wider straps took
4.6 mV off it on VSS. Offsets keep every strap on 10 tracks of both the
grid stage's count and ``scripts/check_straps.py``. The band limits came
from a sheet model of the two layers over the placed current map, and
each grid was then measured as below.

The trials rebuilt the grid on the placed database. They removed the VDD
and VSS special wires and pins, ran the grid commands with the changes,
and then ran the body of ``flow/ir.tcl``. Rebuilding today's grid without
``global_connect`` gave exactly the ``make ir`` figures. Every trial row
includes all cells (159.8 mW) unless it says otherwise. The shares count
tracks as the grid stage does, for M5 too, and the drops are in mV.

=====  ==================================================  ======  ======  ======  ==============  ==============
Trial  Grid                                                M5      M6      M7      VDD             VSS
=====  ==================================================  ======  ======  ======  ==============  ==============
a      today's grid, ``make ir`` power (121 mW)            20.3%   23.8%   23.9%   54.21 (7.74%)   53.38 (7.63%)
b      today's grid                                        20.3%   23.8%   23.9%   67.25 (9.61%)   64.80 (9.26%)
c      M6 and M7 pairs every 5.12 um                       20.3%   24.9%   24.9%   63.82 (9.12%)   62.21 (8.89%)
d      bands 10.24, 3.072 and 3.648 um, core M5 0.216 um   27.4%   24.8%   24.6%   51.88 (7.41%)   53.30 (7.61%)
e      edge bands every 15.36 um, denser middle            27.4%   24.8%   24.6%   54.78 (7.83%)   58.00 (8.29%)
f      e with SRAM M5 straps of 0.408 um                   35.5%   24.8%   24.6%   52.19 (7.46%)   53.42 (7.63%)
g      d with SRAM M5 straps of 0.408 um, proposed         35.5%   24.8%   24.6%   49.84 (7.12%)   50.88 (7.27%)
h      g at ``make ir`` power (121 mW)                     35.5%   24.8%   24.6%   42.40 (6.06%)   43.82 (6.26%)
i      M6 and M7 pairs every 2.56 um, outside the cap      35.5%   49.9%   49.9%   33.80 (4.83%)   33.29 (4.76%)
=====  ==================================================  ======  ======  ======  ==============  ==============

Trial e moved eight M6 pairs and four M7 pairs from the edge bands into
the middle. It lowered the VSS drop elsewhere to 50.0 mV, but left the
descriptor table 8 mV above that, where the M6 pairs lie 15.36 um apart.
Trial g is the grid proposed for the next full pass. It is not yet in
``flow/pdn.tcl``, since it has not been placed or routed. Its middle M6
band sits 16 nm higher than in the trial so that
``scripts/check_straps.py`` also counts 10 tracks a strap, and measured
again it gave the same drops. Built by the grid stage on the floorplan
database, it passed the stage's own checks and ``scripts/check_straps.py``
(M6 1,320 of 5,333 tracks, M7 820 of 3,328).

None of the grids within the plan reaches 3% at the placed load, and twice
today's share of M6 and M7 tracks (trial i) still leaves 4.83%. For the
plan's own load, a second run of each grid with the SRAMs at no power gave
the cells' part, which was scaled to 40 mW and added to the SRAMs' part::

    today's grid   VDD 31.07 mV  4.44%   VSS 30.00 mV  4.29%
    proposed grid  VDD 24.00 mV  3.43%   VSS 24.74 mV  3.53%

Even at 110 mA the proposed grid misses 3%, at descriptor table 1. A 3%
drop needs supply fed inside the tile or less current than even the
plan's, so the plan's feed and its power figure both need a second look.

Costs
-----

The track share is measured over the whole core, as the plan states it.
Locally the middle band takes 20 of every 48 M6 tracks (42%) and the
middle columns 20 of every 57 M7 tracks (35%), against 12.5% in the edge
bands. Over the middle bank row only M6 runs east to west, and the
fronthaul bus crosses the die on M6 along the whole height of the west and
east edges. The strap ends on all four edges also move, so the chip's mesh
has to meet the new pattern. Among the cells the core M5 straps take 12
of every 56 M5 tracks instead of 8, and over the SRAMs 31 instead of 19,
which takes the M5 share over the whole core from 20.3% to 35.5%.

The sign-off tool feeds each net over its block pins, and the M7 straps
are pins over their whole length. With M7 ideal, which is close to that
feed, today's grid drops 3.99 mV on VDD and 5.25 mV on VSS at the
``make ir`` power. Sign-off's figure and ``flow/ir.tcl``'s are therefore
far apart by construction.

Not checked
-----------

- Signal routing on the new grid: global route, the M6 capacity over the
  middle bank row, the fronthaul bus and the pin access of the SRAMs
  beside the wider M5 straps.
- DRC of the new grid. The wider core M5 straps get one V4 cut in each
  stack from the rails, where today's get two.
- Placement with the new ``pdn.odb``, since the study used the grid
  rebuilt on today's placement.
- Power after the clock tree, which adds about 13,000 cells, and the
  simulated workload that sign-off uses. Sign-off's IR check was not run.
- Electromigration of the straps and vias.
- ``flow/place.tcl`` still writes ``placed.odb`` with the repair buffers
  unconnected. Only ``flow/ir.tcl`` connects them.
