place-4 and cts-4: wider core, pin-edge strips, routability
=============================================================

Cause
-----

grt-1 and cts-3 showed overflow beyond the clock-gate spot as well: up to
3,300 vertical overflow per 10 x 20 um bin along the pin edges of columns A
and B and in the west and east strips. The SRAM nets leave their pins on M4
and turn north or south at once, and the placer had filled the pin edges
with cells. The core was also sized from synthesis's plain flops, so the
floorplan started at 54.2% with the scan flops and taps.

Fix
---

- The core is sized from the scan netlist, cells and macros together, at
  50%: 218.2 x 349.9 um (1.604), 50.4% at the floorplan with taps.
- Rows and placement stop 4 um from each macro's sides (1 um of halo and a
  3 um strip), and 1 um from its ends, so that the pin edges keep their
  vertical tracks free of cell pins.
- Global placement is also driven by routing congestion.
- The SRAMs hang one buffer above their nearest register leaf.

Results
-------

Same synthesis as place-3 (synth-3), 8 threads, flow mode, placement
parasitics:

==========================  ===========  ===========
Figure                      place-3      place-4
==========================  ===========  ===========
core (um)                   210.8 x 337  218.2 x 350
utilization at floorplan    54.2%        50.4%
setup WNS, SS (ps)          -1.47        -77.53
setup TNS, SS (ps)          -4.09        -173.41
area after placement (um2)  39,251       39,304
placement time (s)          2,196        2,572
==========================  ===========  ===========

The placer's own congestion estimate did not fall below 1.10 in the top
0.5% of tiles, and it stopped its routability passes at that minimum. The
worst setup path after placement runs from ``reset_sync.reset_reg`` to the
``harq_ld_ready`` port, which the synchronized core reset gates.

The clock tree stage on this placement (cts-4, 1,391 s) gave:

==========================  ===========  ===========
Figure                      cts-3        cts-4
==========================  ===========  ===========
hold buffers                11,296       11,146
setup WNS, SS (ps)          -159         -145
setup TNS, SS (ps)          -40,918      -32,110
hold WNS, FF (ps)           2.6          0.6
area (um2)                  40,999       41,026
clk insertion delay (ps)    563          565.7
clk skew (ps)               274          269.0
==========================  ===========  ===========

``scripts/check_clock_tree.py`` measured the last two rows of cts-4 over
29,808 sinks, SRAM clock pins included (``hclk``: 117.9 ps, skew 12.1 ps).
The worst setup paths after the tree run from the ``harq_sv_ready`` port,
from ``combiner.accept_request`` into ``combiner.access_row`` (-137 ps) and
from ``ldpc_out.read_request`` into the arbiter's fetch queue (-108 ps).
