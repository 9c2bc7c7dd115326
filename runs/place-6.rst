place-6: a placement blockage of partial density in the south-west corner
==========================================================================

The south-west corner holds most of the routing markers of every full run
(423 of 471 in signoff-6). This trial checks whether global placement
honours a blockage that caps the density of a box, as the next fix for
that corner would need.

What ran
--------

``pdn.odb`` of the signoff-6 build was read with the settings of
``flow/global_place.tcl``, a blockage over x 30 to 60 um and y 0 to 40 um
was given a maximum density of 40%, and global placement ran as in the
flow on 8 threads::

    set blockage [odb::dbBlockage_create $block 30000 0 60000 40000]
    $blockage setMaxDensity 40
    gpltest: blockage max density 40.0
    [INFO GPL-1014] Final placement area: 23828.02 (+0.93%)

The result went to a scratch database, not into the flow.

Results
-------

Cells are counted by their centres, fill and taps left out.

=============================  ====================  ====================
Box                            flow's global         with the blockage
                               placement
=============================  ====================  ====================
x 30 to 60, y 0 to 40 um       2,967 cells, 40.3%    1,179 cells, 16.6%
                               of area, 11.86 pins   of area, 4.50 pins
                               a um2                 a um2
x 40 to 50, y 20 to 30 um      307 cells, 43.2%,     120 cells, 15.3%,
                               15.05 pins a um2      6.68 pins a um2
x 60 to 90, y 0 to 40 um       2,542 cells, 44.1%,   2,832 cells, 40.7%,
                               9.45 pins a um2       10.62 pins a um2
=============================  ====================  ====================

Global placement honours the cap, and more strongly than its figure
suggests: the box keeps 16.6% of its area in cells, and the cells move
mostly east of it, where the pin density rises to 10.6 a square
micrometre. A higher cap, which would thin the corner without emptying
it, is the next trial.

Not checked
-----------

Timing, the tree, global route and the router were not run on this
placement, so its cost in setup and its gain in markers are not known.
