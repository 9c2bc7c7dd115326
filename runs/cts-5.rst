cts-5: SRAM clock buffers
=========================

The place-5 netlist went through the clock tree stage unchanged from cts-4
(run cts-5a). Setup after the tree and its repair missed by 141.83 ps, and
the worst path launched from a register clocked at 603 ps and captured at
one clocked at 341 ps. Its clock path held one leaf buffer of 229 ps::

    59.75  279.64 ^ clock_trunk_6/Y (BUFx24_ASAP7_75t_SL)
    30.87  310.52 ^ clkbuf_0_clock_trunk_6_net/Y (BUFx12f_ASAP7_75t_SL)
    48.35  358.87 ^ clkbuf_1_0__f_clock_trunk_6_net/Y (BUFx12f_ASAP7_75t_SL)
   229.46  588.33 ^ clkbuf_leaf_18_clock_trunk_6_net/Y (BUFx12f_ASAP7_75t_SL)

Cause
-----

The stage hung each SRAM's clock pin on the parent net of the leaf buffer
nearest to it, one level ahead of the registers. Four SRAMs (banks 3, 6
and 9 and descriptor table 1) landed on the same parent net,
``clknet_1_0__leaf_clock_trunk_6_net``, which then spanned 102 x 85 um with
19 sinks. Its slow edge reached every leaf buffer below it.

Fix
---

Each SRAM now gets a clock buffer of its own (``BUFx8``, at its clock pin
before legalization), driven from the tap of its region. The SRAM's wire
stays off the nets that the registers share. Its clock arrives a few tree
levels before the registers that launch into it, which gives its inputs
hold margin and costs the grant path the same amount. Run cts-5b is the
same stage with this change, on the same stitched database.

=========================  ==============  ==============
Figure                     cts-5a          cts-5b
=========================  ==============  ==============
setup WNS after repair     -141.83 ps      -55.82 ps
setup TNS                  -41,333 ps      -7,794 ps
hold WNS after repair      -8.42 ps        1.04 ps
hold buffers               10,066          7,412
design area                39,761 um2      39,722 um2
latency range, clk         213 to 615 ps   213 to 561 ps
stage time, threads        764 s, eight    573 s, four
=========================  ==============  ==============

Open
----

The latest registers are still the gated ones of the turbo band buffer,
at 561 ps against the 350 ps target, and the setup skew inside the turbo
formatter is 281 ps. Several gated leaf nets span more than 100 um with a
handful of sinks, since a clock gate's registers spread over more than one
tap region.
