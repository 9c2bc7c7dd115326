cts-1: the stock clock tree on the stitched design
==================================================

The placed database of place-2 was stitched into 46 chains
(``flow/scan_stitch.py``: 45 chains of 666 to 667 flops on ``clk``, one of
132 on ``hclk``) and given to ``clock_tree_synthesis`` with the SRAM clock
pins taken off and hung on the nearest register leaf afterwards. Four
settings of the tree builder were tried on the same database, each stopped
after the tree and timed at SS with placement parasitics (scripts under
``build/``, not kept):

===  ===============================================================  =============  ==========
Run  Settings                                                         Latency (ps)   Delay bufs
===  ===============================================================  =============  ==========
a    sink clustering on, stock sizes                                  248 to 685     111
b    as a, with balanced levels and macro clusters of 20 in 60 um     202 to 592     n/a
c    as a, sink clusters of 30 in 60 um, buffers every 60 um          205 to 616     n/a
d    sink and macro clusters of 40 in 80 um, buffers every 100 um     218 to 595     53
===  ===============================================================  =============  ==========

Setting d is the one in ``flow/settings.mk``. None of them comes near the
specification's 350 ps. The clock paths show why. The tree builder puts the
380 clock gates on a tree of their own (``Clock net "clk" for macros has
417 sinks``) and the 8,157 ungated registers on another, gives every gated
net a subtree of two to four levels, and then balances the registers
against the gated branches with a chain of delay buffers. In run a the
ungated register ``harq.save_owner_reg`` sat behind two port buffers
(113 ps), eight delay buffers (190 ps) and eight tree levels (330 ps)::

     1    3.34   12.78   32.25  145.04 ^ delaybuf_103_clk/Y (BUFx24_ASAP7_75t_SL)
     ...
     1    6.72   13.54   23.21  303.66 ^ delaybuf_110_clk/Y (BUFx24_ASAP7_75t_SL)
     ...
    19   16.03   27.42   81.61 1523.32 ^ clkbuf_leaf_257_clk_regs/Y (BUFx12f_ASAP7_75t_SL)

Without the delay chain the register tree alone is about 460 ps deep, so
no setting of the stock builder meets the limit. The clock gates also
arrive early: with run d, 2,338 endpoints missed setup after the tree, led
by clock-gate enables (worst -302 ps at ``ldpc_out.out_gate.gate/ENA``).

The fix that follows is structural. The plan asks for a low-resistance
trunk on M6 and M7: a placed trunk from the port to the core's centre and
an H-tree of large buffers to taps in every region, with the clock gates
and registers of each region on its tap, and the tree builder used only
below the taps. It is not built yet, and the insertion delay stays listed
in ``signoff/pending``.

Trunk trials
------------

A trunk was then built by ``flow/clock_trunk.tcl``: ``BUFx24`` buffers from
the port to the core's centre and a quad tree to 16 or 64 taps, with the
tree builder working only below the taps. The builder moves each clock gate
towards its registers, so the gates are hung on their region's tap after
the tree is built, one level above the registers, and upsized to
``ICGx4``. Same database, stopped after the tree:

=====================================================  ==============
Trial                                                  Latency (ps)
=====================================================  ==============
16 taps, gates as sinks of the taps' trees             237 to 675
16 taps, gates on the taps after the tree              237 to 590
64 taps, gates on the taps after the tree              240 to 574
=====================================================  ==============

The 16-tap trunk is the one in ``flow/settings.mk``. The port to the centre
takes about 150 ps over 170 um, each quad level 50 to 95 ps, and the
builder's subtrees three to four levels more, so the ungated registers
arrive near 450 ps and the spread between branches stays near 400 ps. The
trunk does not yet meet the 350 ps limit. Its parasitics are estimated on M5,
and the trunk is not yet held to M6 and M7 by a routing rule.
