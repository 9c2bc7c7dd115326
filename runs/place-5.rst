place-5: placement of the synth-5 netlist
=========================================

A copy of CI (``.ci/run`` in a clean clone with an empty HOME) took the RTL
of synth-5 through synthesis, scan swap, floorplan, power grid and
placement with the flow's committed settings, and then ran the floorplan
check and ``signoff run --early``. Both passed, with all six CI steps.

Since the core is sized from the scan netlist's area, the smaller netlist
gives a smaller core at the same 50.4% starting utilization.

==========================  ==============  ==============
Figure                      place-4         place-5
==========================  ==============  ==============
core (um)                   218.2 x 349.9   214.7 x 343.4
utilization at floorplan    50.4%           50.4%
design area after place     39,304 um2      38,080 um2
setup WNS (flow mode, SS)   -77.53 ps       -66.86 ps
setup TNS                   -173.41 ps      -130.10 ps
placement time              2,572 s         1,995 s
strap share M6 / M7         23.9% / 23.8%   23.8% / 23.7%
==========================  ==============  ==============

The worst path is still the core reset's release into the
``harq_ld_ready`` output port::

    Startpoint: reset_sync.reset_reg
    Endpoint: harq_ld_ready (output port clocked by clk)
             -66.86   slack (VIOLATED)

Not run on this netlist: the clock tree, routing and the sign-off of a
routed design.
