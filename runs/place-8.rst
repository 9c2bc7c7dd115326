place-8: a sparse box over the south band
=========================================

In signoff-8, 1,793 of the detailed router's 2,189 violations lay in the
band under the south row of banks, at x 70 to 100 um and y 0 to 36 um,
where the cells took 50 to 67% of each 10 um bin. Almost all of them were
on local nets. Of the 3,176 nets whose horizontal guides crossed
x 78 to 100 um in the band, 2,095 spanned less than 20 um, and the band's
cells were the core tables' registers and read logic with their repair
buffers. This trial widened the sparse box of global placement from
x 30 to 60 um to x 30 to 110 um, at the same 65%, on the present RTL.

Result
------

Global placement ended at ``Final placement area: 24297.39 (+3.11%)`` and
placement at +7.56 ps. The band's bins fell to 22 to 35%. The tables'
logic moved north of the band, into the column between the first and
second bank columns and into the spine beside the descriptor tables.

A first global route with two rip-up iterations, on the tree stage's
database with the flow's layer adjustments, gave the overflow below,
against the same route on signoff-8's database::

    signoff-8  Total  8468555  2819532  33.29%   8 /  1 /  240
    place-8    Total  8467982  2981398  35.21%  13 /  3 / 3920

===================  ===========  ===========
Overflow by layer    signoff-8    place-8
===================  ===========  ===========
M2                   59           134
M4                   127          1,294
M6                   52           2,466
other                2            26
===================  ===========  ===========

The band was clear, and the overflow now lay at x 60 to 100 um and
y 60 to 200 um, on the horizontal layers across the second bank column,
where only M6 passes over the banks. The global route stage's first route
was still in rip-up iteration 23 after 39 minutes and was stopped, as was
a probe with 0.5 of M2 and 0.25 of M4 held back, at iteration 22.

Fix
---

The box is back at x 30 to 60 um. The tables' logic stays in the band,
where every horizontal layer is free, and the detailed router gets more
passes instead.

Not checked
-----------

No smaller cap over the band was tried, and neither route reached the
detailed router.
