place-1: first placement of the full RTL
========================================

The first placement of the whole design (136,622 cells after synthesis,
30,124 flip-flops) took 1,907 s and ended far from timing::

    worst slack max -4233.01
    tns max -69528952.00
    Design area 39106 um^2 55% utilization.

Three causes showed in the paths.

- The flow's own constraint mode left ``scan_en`` free against the 943 ps
  clock. Its 30,000 loads were buffered as a chain of about 40 buffers,
  2.6 ns long. In the flow mode ``scan_en`` is now held at 0 as in ``func``,
  and its paths are timed in ``shift`` at 10 ns.
- In ``func`` the worst path (-470 ps) ran from the port ``ahb_hresetn`` into
  the synchronizer that takes the fabric reset to ``clk``. The port carries
  the AHB input delay of 1,375 ps, which used up the crossing's one-period
  bound. ``rdm_cdc`` now registers the fabric reset on ``hclk`` before it
  crosses.
- In the ``clk`` group the worst path (-225 ps) ran from ``harq_sv_ready``
  (470 ps input budget) through the beat-complete logic to the load enables
  of 140 to 280 bits of the LDPC and turbo output and skid registers. The
  output registers now load through a clock gate, so the ready drives one
  enable pin, and the skid registers copy each new beat whatever the ready.

A few descriptor read-data paths in ``rdm_tables`` missed by up to 27 ps.
``flow/place.tcl`` now runs ``repair_timing`` after the first detailed
placement.

The same run showed that 30,124 flip-flops do not fit 36 chains of 700, so
``SCAN_CHAINS`` is now 46 (45 on ``clk`` and one on ``hclk``). IR drop was
not measured on this database.

==========================  ==============  ================
Figure                      place-1         place-2
==========================  ==============  ================
WNS, flow mode              -4,233 ps       -4.36 ps
WNS, func, clk group        -225 ps         -4.36 ps
worst crossing bound        -470 ps         +20.8 ps
==========================  ==============  ================
