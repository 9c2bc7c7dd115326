cts-3: clock-gate roots, chain order and hold buffers
=====================================================

Cause
-----

The congestion report of the CUGR trial in grt-1 puts 303,951 of its
342,850 vertical overflow in one 10 x 60 um spot, east of the south bank of
column C, where single gcell edges carry up to 615 nets against 25 tracks.
Its nets are the root nets of the gated clocks behind the descriptor
layout gates (``clknet_0_gated_clock_192`` to ``_282`` and more). The tree
builder gave each of these small gated nets a ``BUFx24`` root and two more
``BUFx24`` branches, and their gates all stood near one point, so about 90
roots and their north and south branches crossed the same gcells.

The 17,734 hold buffers of cts-2 were sorted by the pin that each chain of
buffers ends on::

    SDFH SI   10,502
    SDFH D     4,784
    logic      4,062   (mostly OAI2 A2 inside the band arrays)
    SRAM          21

So most of them served shift paths. The chains had been reordered by clock
arrival in 20 ps bands, which keeps the launch clock at or after the capture
clock, but consecutive flops of one band usually sat on different leaves.
Their clock paths then part high in the tree, and the 5% early and late
derates on the parts that they do not share cost 20 to 30 ps of hold on a
path whose clock-to-output is about 15 ps at FF.

Fix
---

- Each chain is reordered by clock leaf: the flops of one leaf stay
  together in stitching order, and leaves follow each other by their latest
  arrival. Most shift paths now join two flops of one leaf.
- The reordered chains are repaired for long wires before timing repair,
  which removes the -525 ps paths to the chain outputs.
- The tree's root buffer is ``BUFx12f`` in place of ``BUFx24``, and the
  flow's hold margin is 5 ps on top of the 8 ps of hold uncertainty.

Result
------

Same placed database as cts-2 (place-3), 8 threads:

==========================  ===========  ===========
Figure                      cts-2        cts-3
==========================  ===========  ===========
hold buffers                17,734       11,296
of them on scan inputs      10,502       1,410
setup WNS, SS (ps)          -525         -159
setup TNS, SS (ps)          -34,554      -40,918
hold WNS, FF (ps)           -153         2.6
area (um2)                  41,638       40,999
clk register latency (ps)   289 to 569   289 to 563
==========================  ===========  ===========

The remaining setup misses lead from the ``harq_ld_data`` port into
``turbo_out.prior_hold``. The latency spread is still about 250 ps
between free registers (median 390 to 450 ps) and those behind the
arbiter's slot gates and the descriptor layout gates (up to 563 ps).

Global route of this database passed the point where grt-1 stopped
(GRT-0229), but FastRoute still needed its extra iterations for overflow
and had reached iteration 25 of 50 after an hour. It was not taken
further, and its final overflow was not read.

A trial that hung each clock gate one trunk level above its tap, so that
gated registers would arrive earlier, made every register later instead
(latency 218 to 752 ps, setup WNS -437 ps), because the gates loaded the
trunk's long nets. It was stopped before hold repair and is not in the
flow.
