place-9: thinning the partition read logic at placement
========================================================

After the timing ECO of signoff-9, 605 of the detailed router's 670
violations lay at x 70 to 90 um and y 0 to 30 um. That window of the
placement of route-8 holds 1,044 cells, among them 425 OA33x2, 122 AND4x1,
96 OR3x1 and 164 scan flops of the tables' partition entries
(``bank_pair``). The OA33x2 cells are the AND-OR trees that read those
entries for the register read and the lookups. Counted by cell centres
in 5 um bins of route-8's placement, the window reaches 19.7 signal pins
a square micrometre, and 582 of the 615 violations in the south band lie
in bins of 14 or more. Five changes were tried
at placement, each on the route-8 build's inputs. None reached the
tree or global route.

What ran
--------

Trial A gave global placement a second sparse box, over x 64 to 90 um and
y 0 to 32 um at the same 65% cap, beside the box over x 30 to 60 um.
``SPARSE_BOX_UM`` took two boxes for it. Global and detailed placement
ran as in the flow, on eight threads.

Trial B kept the global placement of route-8 and changed only the
padding of detailed placement in crowded bins: three sites each side on
the pin-dense masters instead of two, and two sites each side on every
other cell of such a bin instead of one.

Trial C gave the OA33x2, AO33x2, AND5x1 and AND4x1 masters four sites
of padding each side with ``set_placement_padding -masters`` ahead of
global placement, on four threads.

Trials D and E left the masters alone and made the routability mode of
global placement act harder. Its log for route-8 reads ``Total routability
artificial inflation: 80.96 (+0.34%)`` and ``could not reach target``, so it
barely inflated any cell. Trial D raised ``-routability_inflation_ratio_coef``
to 5 and ``-routability_max_inflation_ratio`` to 4. Trial E set the flow's
layer adjustments and gave ``-routability_use_grt``, so that the placer
judges congestion by a global route. Both ran side by side on seven
threads each.

Results
-------

The counts are of 5 um bins in the south band (y below 40 um).

===============================  ===========  ===========  ===========
Figure                           route-8      Trial A      Trial B
===============================  ===========  ===========  ===========
Placement area inflation         +3.29%       +3.72%       +3.29%
Slack after placement, SS        +11.68 ps    +10.58 ps    +11.97 ps
Most pins a um2 in a bin         19.7         18.8         19.0
Bins at 14 pins a um2 or more    18           11           17
Where the densest bins lie       x 70-85      x 95-105     x 70-85
===============================  ===========  ===========  ===========

In trial A the partition read logic left the new box and settled just
east of it, at x 90 to 105 um and y 5 to 30 um, under the descriptor
tables. Its densest bins there hold 43 and 48 OA33x2 cells each, as many
as before. A box moves the logic to the nearest free ground, as the wide
box of place-8 did, and does not thin it.

In trial B the pin density barely changed. The bins are about half
full, so the wider padding takes up free sites beside each cell and
moves few cells out of their bin.

Trial C placed every cell where route-8's global placement had placed
it, and ended at the same ``Final placement area: 24339.02 (+3.29%)``.
Global placement ignores padding that is set by master, and takes only
its own ``-pad_left`` and ``-pad_right`` for every cell.

Trial D inflated 2.80% of the cell area for routability, and global
placement ended at ``Final placement area: 24937.60 (+5.83%)``. Counted on
the globally placed databases of both runs, it gives:

=================================  ===========  ===========
Figure, global placement           route-8      Trial D
=================================  ===========  ===========
Bins at 14 pins a um2 or more      17           11
Mean pins a um2, x 70-90, y 0-30   13.1         11.7
Most pins a um2 in a bin           19.7         20.7
=================================  ===========  ===========

The window thins by a tenth, but its densest bin is now at x 80 to 85 um
and y 15 to 20 um, and the bins west of the first box fill up to 19.3.

Trial E stopped with a floating point exception after its routability
iterations, before it wrote a database.

Outcome
-------

None of the changes goes into the flow yet. A box that follows the logic
only moves the hot spot, padding at legalization spaces the cells without
lowering the pins a square micrometre, and global placement does not see
padding by master. The stronger inflation of trial D is the only change
that thins the window itself, and it is the candidate for the next layout,
to be judged at global route and the router's first passes. Thinning this logic needs either a lower
density target for the whole band or fewer pins in the read trees
themselves, and each of those has to be judged at global route and the
router's first passes.

Not checked
-----------

No trial was routed, so their effect on the router is not known, and
trial D was not legalized or timed.
The lower density target for the whole band was not tried.
