logic-1: netlist checks of sign-off on the clock-tree database
==============================================================

No routed database exists yet, so the sign-off checks that read only the
netlists were run early on the clock-tree databases. The configuration was
a scratch copy of ``signoff/rdm.toml`` whose ``files.odb`` named
``build/flow/cts.odb``, run with ``--only`` into its own folder. The
verdicts are therefore SIGNOFF FAIL or PARTIAL of a preview, not a
sign-off.

First run, cts-3 database, configuration of the previous commit::

    PASS  size         2 of 2 items passed, 70 s
    FAIL  structure    5 of 6 items passed, 80 s
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  crossings    ... 9687 crossings with no [[crossing]] entry
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 630 s
    FAIL  rtl          4 of 6 items passed, 976 s
            fail outputs: 1 of 677 outputs differ from the RTL: dmp_ready
            fail registers: 2737 of 29905 registers' next states differ from the RTL

The configuration then got an ``[[allow]]`` entry for the AHB-Lite inputs
that the slave ignores (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``),
five ``[[crossing]]`` entries for rdm_cdc and the core reset, and a
``[[retimed]]`` entry for the registers that the proof could not pair.

=============  ===================  ====================================
Check          Before               After
=============  ===================  ====================================
structure      5 of 6               7 of 7 (cts-3)
crossings      9,687 unlisted       7 of 7 (cts-3)
rtl            2,737 registers      6 of 6 (cts-4)
=============  ===================  ====================================

The rtl check paired every register but 12 of the RTL's:
``last_circulant`` bits 0, 1 and 4, ``fill_beat_last`` bit 0,
``systematic_size`` bits 0 to 3, bit 7 of both tags, and the two
``half_full`` flops, which keep their names in the netlist. Synthesis
drops constant bits and merges equal ones, and in this flow it also
recodes ``turbo_out.fill_phase`` one-hot. A trial synthesis without FSM
recoding left 2,531 registers unproved with the same 12 unpaired, so it
was not kept.

The pass of rtl is weak. Its notes say that 2,736 of 92,163 compare points
rest on 20,000 random cycles, and that the registers behind the listed
ones never changed in those cycles. The cleaner fix is in the RTL: drop the
constant bits and the duplicate registers, so that every register pairs.
It is not made yet.

Cell count by unit
------------------

For the ``cell_count`` item, the same RTL was also synthesized with the
flow's script but without flattening (``read_slang --keep-hierarchy``, a
scratch copy of ``flow/synth.tcl``). It gives 133,271 cells, against
126,597 flat:

==========================  =======  ==========
Unit                        Cells    Flip-flops
==========================  =======  ==========
turbo formatter             38,333   13,935
arbiter and crossbar        31,122   2,969
input stage                 17,875   4,543
core tables                 14,981   3,275
LDPC formatter              14,764   2,492
combiner                    4,186    1,050
HARQ, pass-through, AHB     2,903    749
==========================  =======  ==========

The flip-flop counts are those of the generic netlist before mapping.
