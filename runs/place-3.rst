place-3: placement of the rebuilt turbo formatter
=================================================

The RTL of bench-2 (turbo band arrays) was taken through synthesis, scan
swap, floorplan, power grid and placement with ``make place`` on 8 threads.
The flow mode of the constraints now leaves ``scan_en`` free with its
shift-mode bound of 7 ns, so that the chains' shift paths get hold repair
after the clock tree. A first try with ``set_false_path -from scan_en``
stopped at ``check_setup``, which reported every ``SE`` pin as an
unconstrained endpoint.

Synthesis (synth-3) gave 126,597 standard cells: 29,926 flops, 325 clock
gates, 11,463 buffers and 84,882 other cells, with LVT 25.1%, RVT 63.4% and
SLVT 11.5%. Placement ended at::

    worst slack max -1.47
    tns max -4.09
    Design area 39251 um^2 55% utilization.

The five endpoints left are ``turbo_out.prior_hold`` bits, fed from the
``harq_ld_data`` port with its 470 ps budget, all within 1.5 ps.

==========================  ==============  ================
Figure                      place-2         place-3
==========================  ==============  ================
cells after synthesis       136,356         126,597
flops                       30,125          29,926
WNS, flow mode              -4.36 ps        -1.47 ps
TNS, flow mode              -4.36 ps        -4.09 ps
utilization after placing   54%             55%
place stage time            2,578 s         2,196 s
==========================  ==============  ================

``make check-floorplan`` passed every target (54.2% at the floorplan, core
210.8 x 337.0 um, aspect 1.598, 29,926 scan flops for 46 chains of 700).
``make xcheck`` passed on synth-3, and ``make early`` gave SIGNOFF PARTIAL
with lock, placement, exceptions, constrained and sdc passing.
