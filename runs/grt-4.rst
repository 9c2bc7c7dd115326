grt-4: congestion maps of place-4 at the platform's adjustments
===============================================================

route-1 showed that the global route of grt-3 reached no overflow only
because its layer adjustments were lowered below the platform's 0.25, and
that the detailed router could not then realize it. This run measures the
congestion with the platform's 0.25 on every layer from M2 to M7, before
the clock tree, on the placed database of place-4 and on a second
placement of the same netlist with a target density of 0.54 in place of
0.62. Each map is ``global_route -congestion_iterations 2`` on 4 threads
(a scratch script, not part of the flow), with the RTL of synth-3.

Results
-------

=========  ===========  ==========  ======  ======  ======  ========
Density    Setup WNS    TNS (ps)    M2      M4      M6      Overflow
=========  ===========  ==========  ======  ======  ======  ========
0.62       -77.53 ps    -173.41     177     614     734     1,534
0.54       -67.62 ps    -125.38     130     1,482   1,004   2,630
=========  ===========  ==========  ======  ======  ======  ========

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1548689        383939           24.79%             2 /  0 / 177
    M3             2039632        915492           44.89%             0 /  1 /  3
    M4             1594176        269439           16.90%             3 /  0 / 614
    M5             1639781        402204           24.53%             1 /  1 /  3
    M6             1133200        284541           25.11%             3 /  0 / 734
    M7             1129020         81070            7.18%             1 /  1 /  3
    Total          9084498       2336685           25.72%            10 /  3 / 1534

Almost all overflow is east-west, on M2, M4 and M6, and all of it lies
between x 60 and 140 um, over bank columns B and C. Of the 1,424 overflow
markers at density 0.62, 1,335 carry a bank's ``read_data`` net. The twelve
banks' 128-bit read buses all run to the arbiter's read ports in the
spine, and the buses of columns A and D must cross columns B and C, where
the SRAMs leave only M6 for east-west wires.

The lower density spread the read-port logic further from the spine and
made the overflow worse, so placement density is not the cure and stays
at 0.62.

Next
----

- Cut the wires that cross the bank columns: combine the banks of one
  column into one bus for each read port close to that column, or give
  the stacked banks channels (the 10.8 um trial of grt-2).
- Route globally at the platform's adjustments, and take the design to
  detailed routing only once that shows no overflow.

Not run: the clock tree and the repair stages on the 0.54 placement.
