cts-6: clock gate clones and a tree of equal depth
==================================================

In signoff-1 the registers of ``clk`` were clocked between 289 and 787 ps
at SS, and the gated ones came last. The same spread showed on the second
build of route-2 before routing (run cts-6a below, placement parasitics):
gated registers between 313 and 570 ps, free ones mostly between 337 and
431 ps. The latest were the carry stores of the input stage, 155
registers behind each gate::

    clock_report: gate latest 570.3 spread 16.6 n 155 input_stage.carry_store[4].carry_gate.gate

Cause
-----

Each clock gate hung on the tap of its region and drove a tree of its own,
built over all its registers. The tree of a gate with registers across the
die (the arbiter's slot stores, the turbo band buffer with 1,800 registers
a gate) took more levels and longer wires than the tap's own tree over the
free registers. The taps also carried between 1 and 941 free registers, so
their trees differed in depth too.

Fix
---

``flow/clock_tree.tcl`` replaces the trunk and tap grid. It cuts each
gate's registers into local groups of at most 24 registers and 40 um of
width plus height and gives each group a clone of the gate at its centre.
The free registers get leaf buffers (``BUFx6f``) over groups alike. These
2,845 drivers hang on a tree of ``BUFx24`` nodes, four levels deep below
the root, whose nodes split their drivers into quarters of equal count, so
that each of the 64 taps carries 44 or 45 drivers. The tree builder now
builds only ``hclk``. Each SRAM's buffer hangs one level above its nearest
tap.

Trials on the same pre-tree database, before timing repair:

- The tree builder over the whole clock, with the gate clones and
  ``-balance_levels``, clocked the registers at 559 to 672 ps, with up to
  18 buffer levels in front of a free register.
- The equal-depth tree with leaf buffers of ``BUFx4`` clocked free
  registers 9 ps later on average than gated ones, and ``BUFx6f`` matched
  them within 10 ps.
- Hanging the SRAMs one level above their taps clocked them 42 ps ahead of
  the registers' mean, against 24 ps after it on the taps themselves.

The stage then ran in full on the same stitched database (run cts-6b).
Arrivals are from ``scripts/check_clock_tree.py`` on each ``cts.odb``.

===========================  ==============  ==============
Figure                       cts-6a          cts-6b
===========================  ==============  ==============
clk arrival, min to max      289 to 570 ps   320 to 432 ps
clk mean arrival             440 ps          378 ps
clk skew                     282 ps          112 ps
setup WNS after repair       -160.63 ps      -128.09 ps
setup TNS                    -19,464 ps      -1,767 ps
hold WNS after repair        -71.76 ps       5.01 ps
hold buffers                 12,193          2,672
clock gates                  355             2,513
design area                  39,395 um2      38,665 um2
stage time, threads          803 s, eight    521 s, eight
===========================  ==============  ==============

The worst setup paths after cts-6b are port paths: ``reset_sync.reset_reg``
to the output ``harq_ld_ready`` (-128.09 ps) and the input ``harq_sv_ready``
to the enables of ``turbo_out.out_gate``'s clones (-114.67 ps). The clones
of a gate sit one stage above their registers, about 95 ps before the
registers' mean arrival, so a gate's enable has that much less time than a
register's input.

Open
----

The insertion delay is still 432 ps against the 350 ps target. Four stages
take the clock from the port on the south edge to the nodes below the root,
two of them buffers that the long-wire repair put on the 200 um from the
port to the root and on the root's own net. The skew of 112 ps includes
the SRAMs, clocked ahead on purpose.
