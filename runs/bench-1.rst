bench-1: first testbench run on the integrated RTL
==================================================

All twelve runs first hung at the first register access. The AHB slave
captured the address of the bus's next, idle cycle instead of the transfer's
own address phase, so every core access went to a random address and got
ERROR::

    bus: still polling 0004 after 3000 reads, last 00000000 response 1
    ERROR cycle 64226: bus: response 1 at 0100, want 0

A waveform showed ``access_address`` taking the value that the bench drove
just after the edge. A ten-line Verilator test confirmed the cause:
Verilator 5.046 lets a non-blocking assignment made by a task that resumes
on ``@(posedge clk)`` reach a flip-flop clocked by that same edge. A bench
process written as ``always @(posedge clk)`` does not have the problem.

The bench now waits 1 ps after each edge before it drives inputs from its
tasks. Outputs are sampled on the opposite edge, so nothing else changed.

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
runs passing            0 of 12     11 of 12
ldpc_entry_cycles       none        3,223
turbo_drain_cycles      none        3,337
======================  ==========  ==========

``test=turbo_sizes`` still fails: the turbo formatter stops its output while
it reads the next band, 90 to 100 cycles for every 16 rows, and the run
expects a beat in every cycle with ``turbo_ready`` held high. The miss is
listed in ``signoff/pending``. The figures come from ``signoff run
signoff/rdm.toml --only lock,design,bench``.
