grt-8: hold repair at global route in three corners
====================================================

The whole design at commit ``6c56599`` reached global route with setup at
-27.11 ps and hold at -79.19 ps at FF (grt-7), although hold had been
repaired to -7.90 ps after the clock tree. The worst hold path is a scan
step from a flop under ``arbiter.g_slot[5].slot_gate.gate_clone_8`` to one
under ``clock_leaf_75``. With global-route parasitics the capture clock
reaches that leaf 133 ps after the launch clock at FF::

     42.25  232.16 ^ clock_node_51/Y (BUFx24_ASAP7_75t_SL)
    143.35  375.51 ^ clock_leaf_75/Y (BUFx6f_ASAP7_75t_SL)

``clock_node_51`` drives 48 leaf drivers over a box of 119 um, and its
global route runs 429 um. The leaf itself drives only 10 registers over
21 um, so most of the 143 ps is the node net's wire, which the placement
estimate after the tree had made much faster. Hold that was repaired on
placement parasitics therefore fails by up to 79 ps once the wires are
routed, and signoff-2 had shown the same at -62.0 ps on 1,235 endpoints.

Fix
---

``flow/grt.tcl`` now reads SS, TT and FF as three corners and repairs hold
after its setup repair, with a margin of ``GRT_HOLD_MARGIN_PS`` (10 ps).
The margin covers the global route's optimism against sign-off's
extraction, which was 4 ps at FF for the same layout (grt-6 read -58.00 ps,
signoff-2 -62.0 ps), and leaves room for timing at the top.

The first trial repaired hold on the global-route parasitics directly. It
found 2,912 endpoints under the margin and had not finished its first
iteration after eleven minutes, since every buffer that it tries is
routed again to estimate its wires. It was stopped. The stage now writes
the global-route parasitics of each corner as SPEF
(``estimate_parasitics -global_routing -spef_file``, which writes one file
a corner, ``grt_slow.spef`` and so on), switches the estimate to
placement, and reads the files back. The repair then sees the routed
wires of every net it leaves alone and estimates only the nets that it
changes. ``global_route -start_incremental`` comes before the repair, so
that the incremental route afterwards finds the new nets. A test on a
three-cell design confirmed that the hold buffers' nets received guides.

Results
-------

The second trial found 3,046 endpoints under the margin in the three
corners and inserted 2,335 hold buffers in five minutes::

    [INFO RSZ-0046] Found 3046 endpoints with hold violations.
        final |       0 |    2335 |            0 |    +0.8% |  10.003 |   0.000 | turbo_out.band_half[0].band_stream[1].inner[1590]_reg/D
    [INFO RSZ-0032] Inserted 2335 hold buffers.

After legalization and the incremental route the stage times the design
again on fresh global-route parasitics.

================================  ===============  ===============
Item                              grt-7 (before)   grt-8 (after)
================================  ===============  ===============
Setup WNS at SS                   -27.11 ps        -27.82 ps
Setup TNS at SS                   -76.54 ps        -247.96 ps
Hold WNS at SS                    not reported     +29.06 ps
Hold WNS at TT                    not reported     +18.67 ps
Hold WNS at FF                    -79.19 ps        +5.72 ps
Cells before fill                 108,568          112,585
Design area                       38,351 um2       38,644 um2
Overflow                          0                0
Stage time                        1,212 s          1,908 s
================================  ===============  ===============

The worst setup path is still ``harq.load_count[3]_reg/D`` and carries no
hold buffer. Setup TNS grew from -76.54 to -247.96 ps. Which paths the hold
buffers lengthened was not traced.

Not checked
-----------

How far the extracted hold of the routed design differs from these
figures is measured by the next full sign-off, not here. The node nets
that make the tree slow at global route are not changed by this fix, so
the insertion delay and the port skew stay as they were.
