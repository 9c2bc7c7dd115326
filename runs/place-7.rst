place-7: the density cap for the register-read corner
======================================================

place-6 showed that global placement honours a blockage of partial
density, and that a cap of 40% over x 30 to 60 um and y 0 to 40 um left
that box with 16.6% of its area in cells, much less than the cap
suggests. This run picks the cap and the box that the flow takes.

Where the markers are
---------------------

The routing check of signoff-6 gave 471 markers. Counted in 10 um bins
by their location, they lie almost all in x 30 to 60 um and y 0 to
40 um, with 165 in the single bin at x 40 to 50 um and y 20 to 30 um::

    y\x    0   10   20   30   40   50   60   70   80   90
    30     0    2    0    5   55   12    0    0    0    0
    20     0    0    1   18  165    4    0    0    0    0
    10     0   12    9   20   87   11    0    0    4    0
     0     0    0    0    0    8   11    0    0    0    0

The commonest kinds are end-of-line keep-out on M2 (138), corner
spacing on M3 (50) and shorts on M2 (40).

What ran
--------

``pdn.odb`` of the signoff-6 build was read with the settings of
``flow/global_place.tcl``, a blockage was given a maximum density, and
global placement ran as in the flow, on 6 threads, two trials side by
side. Their databases went to a scratch folder. The flow's own global
placement of signoff-6 (8 threads) serves as the reference.

Results
-------

Cells are counted by their centres, fill and taps left out. Each cell
gives the share of the box's area in cells and the signal pins a square
micrometre.

======================  ===============  ===============  ===============
Box (um)                signoff-6        A: x 5-60,       B: x 30-60,
                                         y 0-50, 70%      y 0-40, 65%
======================  ===============  ===============  ===============
x 30-60, y 0-40         40.3%, 11.86     29.6%, 7.97      26.7%, 7.52
x 40-50, y 20-30        43.2%, 15.05     31.6%, 10.36     26.9%, 10.79
x 40-44, y 20-30        39.2%, 18.35     30.9%, 8.28      26.3%, 11.78
x 5-60, y 0-50          36.5%, 10.49     23.4%, 6.32      25.9%, 7.41
x 60-90, y 0-40         44.1%, 9.45      41.7%, 10.77     42.9%, 9.85
Inflation for timing    n/a              +5.17%           +2.61%
======================  ===============  ===============  ===============

Both caps thin the corner without emptying it. Trial A takes more out of
the west half of the corner, where there were few markers, and raises
the bins east of it to 10.8 pins a square micrometre. Trial B covers the
bins with the markers, leaves the bins east of it near their old
density, and inflated fewer cells for timing. The flow takes B
(``SPARSE_BOX_UM`` and ``SPARSE_BOX_DENSITY`` in ``flow/settings.mk``)
and removes the blockage once the cells are placed.

Not checked
-----------

Neither trial went on to legalization, the tree or routing, so the cost
in setup and the gain in markers are measured only by the full run that
follows. Global placement on 6 threads need not give the same placement
as the flow's 8.
