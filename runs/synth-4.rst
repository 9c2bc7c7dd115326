synth-4: one-hot reads and three clock gates in the input stage and tables
==========================================================================

The flat synthesis of synth-3 had 126,597 cells, 2.5 times the planned
50,000. A synthesis of each unit alone, with its hierarchy kept, showed
that the core tables spent about 9,400 of their 11,600 logic cells on two
reads of their layout and partition registers, and that the input stage
spent much of its logic on reads of the transpose cells and of the stored
carries. Yosys builds each such read as a tree of two-way multiplexers.

Fix
---

The reads now decode their select one-hot and combine the words in an
AND-OR tree, which takes about half the cells. This applies to the table
lookup for the input stage, the register read of layouts and partitions,
the input stage's cell read and stored-carry read, and the LDPC walk's
row-store read. The carry read keeps its order of precedence. Three wide
register groups of the input stage that load together now take their
clock through a gate in place of an enable multiplexer on each flop: the
fetched segment (137 flops), the loaded segment with the retired carry
(290) and the block context (119). No port or cycle changed.

Results
-------

============================  ==========  ==========
Unit, kept hierarchy          Before      After
============================  ==========  ==========
input stage with walks        26,105      20,664
core tables                   15,035      10,723
============================  ==========  ==========

===================  ==========  ==========
Flat ``make synth``  synth-3     synth-4
===================  ==========  ==========
standard cells       126,597     116,000
flops                29,926      29,926
clock gates          325         328
buffers              11,463      10,510
other logic          84,882      75,235
cell area (um2)      17,971.9    17,299.3
===================  ==========  ==========

``signoff run signoff/rdm.toml --only lock,design,bench,coverage,mutants``
on the new RTL::

    PASS  bench        16 of 16 items passed, 1929 s
    PASS  coverage     3 of 3 items passed, 1939 s
    PASS  mutants      2 of 2 items passed, 2239 s
    figures: bench_turbo_drain_cycles=1537 bench_ldpc_entry_cycles=3223

The one surviving mutant forces bit 3 of a five-bit sum in the LDPC walk's
test ``sum >= 16``. Since the sum never exceeds 31, the test reads only
bit 4, so no bench can tell the mutant from the design.

Timing was judged only at synthesis, with ideal clocks and no wires: every
path meets 943 ps at SS, and the new gate enables have more than 258 ps of
slack. ``scripts/xcheck.sh`` passes on the new netlist. Equivalence, the
gate-level runs, scan and every later stage have not been run on this
RTL. The runs up to route-1 were made with the RTL of synth-3.
