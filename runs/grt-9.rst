grt-9: pipelined register read with padded pin-dense cells
==========================================================

This run took two fixes to global route together. The core tables now
register the read decode ahead of the 64-word register read multiplexer,
so the crossing's held address no longer runs through decode and
multiplexer in one cycle (the worst setup path of signoff-3). The
pin-dense cells were padded by one site at legalization, the setting that
took the router's violations from 444 to 306 in route-5. Scan stitching
also removed the 46 tied scan-out buffers. The run started from synthesis
at commit ``e9a17a8`` in the working build and was stopped during the hold
repair at global route.

Result
------

Setup came out far worse than in the release build, at the clock tree as
well as at global route. The repair after the tree reported::

       0* | ... | -307.724 |   -68218.4 |  -162433.7 |   2389 | turbo_out.band_half\[1\].band_stream\[1\].inner_gate.gate_clone_23/ENA
    final | ... | -109.475 |   -63466.3 |    -7467.1 |    369 | turbo_out.out_gate.gate_clone_13/ENA

and the repair at global route::

       0* | ... | -206.966 |   -27367.3 |  -104123.9 |   2220 | harq.load_tag\[6\]_reg/D
    final | ... | -135.288 |   -15483.0 |   -26095.3 |   1077 | turbo_out.out_gate.gate_clone_14/ENA

The worst path starts at the input ``harq_sv_ready``, whose budget leaves
it 470 ps after the port registers' mean clock, and ends at the enable of
a clone of the turbo output gate. The enable net reaches its clones
through three ``BUFx12f`` repeaters, and a clone takes its clock at the
tap level, 307 ps after the edge, well ahead of the flops behind it. The
global router needed 16 extra iterations to clear its overflow, against
11 in route-5, and the stage ran for over an hour.

=================================  ================  ================
Item                               signoff-3 build   grt-9
=================================  ================  ================
Padding of pin-dense cells         none              one site
Setup after repair at the tree     not recorded      -109.5 ps, 369
Hold buffers at the tree           1,586             3,344
Setup after repair at global       -26.5 ps, 99      -135.3 ps, 1,077
route (SS, endpoints)
Hold endpoints before repair at    3,046             3,583
global route
=================================  ================  ================

The same commit without padding (the signoff-4 build, from placement on)
gave nearly the same tree::

       0* | ... | -307.483 |   -68195.3 |  -162206.3 |   2391 | turbo_out.band_half\[1\].band_stream\[1\].inner_gate.gate_clone_23/ENA
    final | ... | -107.681 |   -63267.2 |    -4557.6 |    322 | turbo_out.out_gate.gate_clone_13/ENA

The padding moved little (legalized length 1,310,316 um against
1,309,625 um after the tree), so the loss does not come from it. It comes
from the new global placement of the changed netlist, in which the enable
of the turbo output gate has to cross the die to the clones beside the
output register. The register reads ``turbo_ready`` and ``save_ready``
(from ``harq_sv_ready``) within the cycle, and the RTL keeps that to one
enable pin, but the tree's cloning of the gate spreads the pin over every
group of the register. The release placement met this path after repair
only by its layout. The lasting fix is to take the late readies off the
gate enable, or to keep that gate uncloned near its enable logic.

``PIN_DENSE_PAD_SITES`` is at 0 for the signoff-4 run, so that the run
differs from the release build only by the register read and the scan-out
fix.

Not checked
-----------

The run did not reach detailed route, so its effect on the south-west
markers is unknown. The paths from ``harq_sv_ready`` into the gate enables
were not traced in the release build to compare their clone placement.
