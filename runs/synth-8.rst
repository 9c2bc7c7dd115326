synth-8: registered ready on the HARQ load port
===============================================

In signoff-2 the output ``harq_ld_ready`` missed its 470 ps budget at SS on
the path from the turbo formatter's drain state through ``prior_take`` and
the HARQ turn logic to the port::

    output_setup/func/SS  -0.12325 ns (at least 0), turbo_out.drain_group[0]_reg/QN
                          to harq_ld_ready; 2 of 723 endpoints miss, by 0.1593 ns in all

The path took 559 ps from the flip-flop's clock pin to the port, through
thirteen cells, where the budget leaves 436 ps. Because the ready was the
formatter's take of a prior beat, the whole take decision lay between a
flip-flop and the port.

Fix
---

``rdm_harq`` now takes the load stream into a buffer of two entries, and
``harq_ld_ready`` comes from the flip-flop ``load_room``, which is high
while at least one entry will be free after the edge. The core reset, itself
a flip-flop, is the only gate after it, as on the other core ports. Each
entry loads the port through a clock gate whose enable is the entry's own
free bit, so ``harq_ld_valid`` reaches no gate enable. The formatters take
their prior beats from the oldest entry. After the core reset the buffer
discards beats without ``harq_ld_first`` at one a cycle. The interface
description states the new ready, the beats taken ahead of a block's turn
and the extra cycle from the port to the formatter.

Results
-------

Synthesis with the same script, on the RTL of synth-7 and on the new RTL::

    standard cells         100269
      flops                 30224
      clock gates             349
      buffers                9909
      logic                 59786
    cell area um2           16164.2

==========================================  ==================  ======================
Figure                                      synth-7 RTL         synth-8
==========================================  ==================  ======================
standard cells                              100,098             100,269
flip-flops                                  29,944              30,224
clock gates                                 347                 349
buffers                                     9,934               9,909
logic                                       59,872              59,786
cell area (um2)                             16,095.1            16,164.2
``harq_ld_ready`` slack at synthesis (ps)   51.1                139.7
its worst start point                       ``ldpc_out.busy``   ``reset_sync.reset``
==========================================  ==================  ======================

The slack at synthesis is an estimate from OpenSTA on each ``synth.v`` at
SS, with an ideal clock, no wires and the 5% late derate. Through
``harq.load_room`` the port now has 331.5 ps, and no input port has a path
to it.

The checks of the RTL all pass with unchanged figures:

=====================  =========================================================
Check                  Result
=====================  =========================================================
``make model-test``    9 of 9 tests pass
``make bench``         lock, design, bench, coverage and mutants pass: 12 runs,
                       lines 99.80%, branches 99.64%, 29 of 30 mutants and 20
                       of 20 in control logic, with the one known survivor in
                       ``rdm_addr_ldpc``; ``ldpc_entry_cycles`` 3,223 and
                       ``turbo_drain_cycles`` 1,537
``make sim11``         pass, the LDPC block entered in 3,223 cycles
``make xcheck``        pass, 0 unknown control samples in 400 cycles
=====================  =========================================================

Not run
-------

Sign-off's ``equiv`` and ``rtl`` checks compare the final netlist of the
layout, and there is none for this RTL, so both fail with
``files.odb: there is no file build/flow/final.odb``. Nothing was placed,
routed or timed after synthesis, so the port's slack at sign-off, gatesim
on the new netlists and the scan shift of the two new gated entries are not
measured.
