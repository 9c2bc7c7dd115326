route-9: the arbiter's remap change laid out
============================================

This run lays out the present RTL, in which the arbiter remaps the
combiner's and the formatters' requests from a copy of each block's eight
partition entries in its scoreboard slot. The flow's files are those of
commit ``b99d2a1``, unchanged, and ``make gds`` ran in a clean build on
eight threads, with fourteen for the detailed router.

Cause and change
----------------

In signoff-9, 605 of the detailed router's 670 violations, the worst
setup path and the VDD short lay at x 70 to 90 um and y 0 to 30 um. A
trace of fan-in and fan-out on route-8's placed database found the scan
flops of the tables' partition entries (``bank_pair``) and the AND-OR
trees of five readers, the two fetch queues, the combiner's bank access,
the register read and the setup lookup. Each reader hung its own 128-way
select on the same 1,536 flops. With the remap taken from the scoreboard's
copy, only acceptance and the register read still decode the table.

Synthesis and placement
-----------------------

Synthesis took 129 s and gives 98,240 cells, against 100,026 in
signoff-9::

    standard cells          98240
    cell area um2           16042.5

The counts below are of signal pins by cell centre in 5 um bins of the
globally placed database, over the whole die, as in place-9.

=================================  ===========  ===========
Figure, global placement           route-8      route-9
=================================  ===========  ===========
Placement area                     24,339.02    23,654.50
Most pins a um2 in a bin           19.7         16.2
Bins at 14 pins a um2 or more      71           28
Bins at 12 pins a um2 or more      346          229
Mean pins a um2, x 70-90, y 0-30   13.1         9.2
Slack after placement, SS          +11.68 ps    +12.50 ps
=================================  ===========  ===========

Not checked
-----------

This record is written as the run goes on.
