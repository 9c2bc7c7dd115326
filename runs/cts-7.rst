cts-7: where the insertion delay goes, and placed against extracted hold
========================================================================

The clock tree of cts-6 gives 443.9 ps of insertion delay at SS on the
extracted routed design (signoff-2), against 350 ps. This run takes the
tree apart stage by stage on the cts-6 database, tries trees of other
shapes, and measures how far hold moves from placement to extraction. No
tree of this run is in the flow yet, and none meets 350 ps.

Stages of the present tree
--------------------------

The clock path to ``ldpc_out.fifo_word[1043]_reg`` in cts-6's ``cts.odb``
(SS, placement parasitics) reaches the register pin at 382 ps:

======================================  ==========  ========
Stage                                   Cell        Delay
======================================  ==========  ========
clock port                                          10.6 ps
port buffer ``clock_node_0``            BUFx24      27 ps
repeater                                BUFx12f     39 ps
root                                    BUFx24      40 ps
repeater                                BUFx16f     32 ps
two node levels                         BUFx24      68, 60 ps
tap, 45 drivers, 113 fF                 BUFx24      53 ps
leaf                                    BUFx6f      53 ps
======================================  ==========  ========

The two repeaters are the buffers that ``-repair_clock_nets`` of the
tree builder puts on the long ``clk`` nets. The input of a ``BUFx24`` is
only 2.35 fF, so wire and the number of stages set the delay, not the pin
load.

Tree shapes
-----------

``flow/clock_tree.tcl`` now takes the fanout of each level from
``CLOCK_TREE_FANOUTS``. Its setting ``4 4 4`` builds the cts-6 tree: the
cts stage run again with it on the cts-6 stitched database gave cts-6's
figures to the last digit (setup -128.09 ps, TNS -1,766.89 ps, hold 5.01
ps, 38,665 um2, 587 s on 3 threads).

Trial trees were built on the same stitched database at SS with
placement parasitics, M6 and M7 wire resistance, no repeaters and the
same leaf groups, without timing repair. The scripts of these trials were
not kept in the flow.

=================  =======  =====================  ===================
Fanouts            Taps     Latest register        Earliest SRAM pin
=================  =======  =====================  ===================
4 4 4              64       366.9 ps               243 ps
8 8                64       366.7 ps               235 ps
16 4               64       380.8 ps               240 ps
4 4 8              128      356.4 ps               247 ps
4 8 4              128      359.0 ps               247 ps
4 4 8, leaf 16     128      355.1 ps               243 ps
=================  =======  =====================  ===================

Taking the repeaters out saves about 15 ps, since the root and the first
node level then drive longer wires. A level fewer saves nothing, because
the root then drives 129 fF and the next stage takes 109 ps, most of it
wire. A tree of 128 taps saves about 10 ps and lowers the worst clock pin
slew at SS from 63 to 52 ps. Every trial stays above 350 ps before
extraction adds its share (cts-6 reached 432 ps on placement parasitics
and 443.9 ps extracted in signoff-2). What remains lies in the top wires, 65 and 87 ps from the root
to the second level in the ``4 4 4`` trial. The next step is a trunk of
double width on M6 and M7 under a non-default rule, assigned after
timing repair so as to avoid ODB-0445, with a clock wire model to match,
and a tree of 128 taps on the shorter trunk.

Hold, placed against extracted
------------------------------

On signoff-2's ``final.odb``, with all three corners loaded in one session,
the placement estimate and the extracted parasitics of ``views/rdm.spef``
give:

======  ===================  =========  ==========  ===================
Corner  Placement estimate   Extracted  Difference  Failing, extracted
======  ===================  =========  ==========  ===================
SS      -3.7 ps              -39.9 ps   36 ps       59
TT      0.3 ps               -48.8 ps   49 ps       383
FF      -3.8 ps              -62.0 ps   58 ps       1,323
======  ===================  =========  ==========  ===================

The extracted figures come close to signoff-2's (-34.4, -46.0 and
-62.0 ps). The worst path at FF runs from
``input_stage.queue_entry[1].entry_request[141]_reg`` into the scan input
of ``arbiter.g_slot[0].store_block[71]_reg``, a chain step between leaves
of two gates. The capture clone ``gate_clone_21`` of
``arbiter.g_slot[0].slot_gate`` is reached 106.7 ps late at FF. Its own
net is small (4 fF), but its tap ``clock_node_51`` takes 52.9 ps, against
28 ps for the launch side's ``clock_node_46``. The placement estimate does
not show that difference, so the chain order, chosen by estimated arrival,
does not guard the step. A flat hold margin of the measured 58 ps would
buffer nearly every endpoint at FF. The fix lies in the slow tap nets and
in chain steps that stay within one tap.

Not run
-------

No tree of the trials went through timing repair, global route or
sign-off, and ``scripts/check_clock_tree.py`` and ``scripts/check_slvt.py``
were not run on them. The TT corner is still not loaded by the cts stage,
and hold is still repaired on placement parasitics only.
