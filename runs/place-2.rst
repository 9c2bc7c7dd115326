place-2: placement after the place-1 fixes
==========================================

The fixes of place-1 (``scan_en`` held in the flow mode, the fabric reset
registered before it crosses, the output registers loaded through a clock
gate, ``repair_timing`` after detailed placement, 46 scan chains) were taken
through synthesis, scan swap, floorplan, power grid and placement again with
``make place`` on 8 threads::

    worst slack max -4.36
    tns max -4.36
    Design area 38720 um^2 54% utilization.

Before ``repair_timing`` the worst slack was -126.5 ps over 844 endpoints,
led by ``harq_ld_ready``. After it, one endpoint is left, the output port
``harq_ld_ready`` (470 ps output budget), 4.36 ps short. The longest
crossing bound has 20.8 ps to spare.

==========================  ==============  ================
Figure                      place-1         place-2
==========================  ==============  ================
cells after synthesis       136,622         136,356
WNS, flow mode              -4,233 ps       -4.36 ps
WNS, func, clk group        -225 ps         -4.36 ps
worst crossing bound        -470 ps         +20.8 ps
utilization after placing   55%             54%
place stage time            1,907 s         2,578 s
==========================  ==============  ================

``make check-floorplan`` passed every target (utilization 54.2% at the
floorplan, core 211.2 x 337.0 um, aspect 1.595, 1,311 pins on their sides,
30,125 scan flops fit 46 chains of 700). ``signoff run --early`` on the
placed database gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing.

The static IR drop on this database (``make ir``, run ir-1) was 62.0 mV on
VDD (8.86%) and 61.1 mV on VSS (8.73%), against the 3% limit. That analysis
takes 184 mW: the assumed 38 mW of SRAMs and OpenSTA's default activity on
the cells at SS, which is well above the plan's 40 mW of cells. The drop
rises toward the die's centre, because M6 and M7 carry about 0.4 ohm a
square and are fed only at the edges. The power of the workload at the
typical corner has not been computed yet, and the grid is unchanged. The
miss is listed in ``signoff/pending``.

Not run: clock tree, routing, hold at FF, scan stitching.
