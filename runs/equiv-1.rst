equiv-1: every register keeps its flop, and the rtl check proves the design
===========================================================================

In signoff-2 the rtl check passed, but 2,183 of its 92,220 compare points,
``dmp_ready`` among them, rested on 20,000 random cycles, and 2,120
registers behind the ``[[retimed]]`` list never changed in those cycles.
This run finds the cause and removes it.

Cause
-----

The flow ran Yosys's ``synth`` command, which treats the power-up value of a
flop without reset as a don't-care. It therefore replaced flops that hold
a constant once loaded by that constant (bits 0 to 3 of
``ldpc_out.last_circulant``, bit 0 of ``input_stage.fill_beat_last``, bit 4
of ``turbo_out.systematic_size``), merged flops with equal inputs (bit 4 of
``last_circulant`` with bit 5, ``turbo_out.band_count`` with
``systematic_size``, bit 7 of each formatter's ``tag`` with its
``parity``), and recoded six state machines one-hot (``input_stage.frame``,
both walk states, ``arbiter.accept_state``, ``turbo_out.setup_state`` and
``fill_phase``). Those RTL registers had no flop of their name. From a
start where such a register is not at its constant, the RTL and the
netlist differ, so without the list the check fails::

    FAIL  rtl          4 of 6 items passed, 452 s
            fail outputs: 1 of 677 outputs differ from the RTL: dmp_ready
            fail registers: 2259 of 29920 registers' next states differ from the RTL: ...
            note: 16 registers of the RTL have no partner: ldpc_out.last_circulant[4], ...

The ``[[retimed]]`` list made the check pass, but sign-off pairs no
register by a listed name, so it also unpaired ``half_full`` and every
register of the listed names that synthesis had kept. What the listed
registers feed (2,222 registers of the input stage, 236 of the turbo
formatter and 17 of the LDPC formatter) rested on the random runs, and
nearly all of it never moved there.

Fix
---

``flow/synth.tcl`` now runs the generic passes of ``synth`` one by one,
with ``-keepdc`` on every optimization and without ``fsm``. Every RTL
register then keeps its own flop, name and encoding. The ``[[retimed]]``
entry is removed from ``signoff/rdm.toml``, since nothing is left to list.
No RTL file changed.

Results
-------

No routed database of the new netlist exists, so every rtl run here
compares the synthesized netlist after ``make scan``, copied to
``build/flow/final.odb``, with the RTL. With the new netlist and the old
list::

    PASS  rtl          7 of 7 items passed, 304 s
            note: not a full proof: 3 of 92340 compare points rest on 20000 random cycles
                  (ldpc_out.last_circulant[2]_reg, ldpc_out.last_circulant[3]_reg, turbo_out.systematic_size[4]_reg)

The three bear listed names, which cannot pair, so the check took them
for constants that hold only if they start so. With the list removed::

    PASS  rtl          6 of 6 items passed, 98 s

==============================  ============================  ============================
Figure                          Old synthesis and list        New synthesis, no list
==============================  ============================  ============================
points left to random cycles    2,541 of 92,220               none
outputs proved                  676 of 677                    677 of 677
registers' next states proved   27,381 of 29,921              29,948 of 29,948
registers never changed         2,472                         none
time of the rtl check           957 s                         98 s
standard cells                  100,098                       99,728
flip-flops                      29,944                        29,948
buffers                         9,934                         9,885
cell area                       16,095.1 um2                  16,071.3 um2
SLVT share                      17.0%                         16.1%
synthesis time                  179 s                         140 s
==============================  ============================  ============================

The stand-in leaves 2,541 points to random cycles where signoff-2 left
2,183 on the routed database, so the two are close but not the same
netlist. The 28 constant and equal flops that are now kept, less the 24
that the binary state encodings save, raise the flop count by four. The
other cells fall by 374, as ABC maps the changed generic netlist.

A second run of the size, equiv and rtl checks together on the same
stand-in passed all three, the rtl check in 148 s with no point left to
random cycles and ``synth_cells`` at 99,728. ``scripts/xcheck.sh`` passes
on the new netlist with no unknown control sample in 400 cycles.

Not run
-------

The flow after the scan swap (placement, clock tree, routing, ECO) did not
run on the new netlist, so neither did sign-off's other checks, and timing
of the binary state encodings is not known. The figures above come from
the stand-in, not from a routed database. The bench, gate-level simulation
and mutant checks were not run again, since no RTL changed.
