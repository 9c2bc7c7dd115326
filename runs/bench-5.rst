bench-5: LDPC filler that ends at Ncb
=====================================

An LDPC layout may place its filler up to the end of the circular buffer,
so that ``filler_start + filler_count`` equals ``ncb`` (Ncb is K-2Zc).
This run adds bench cases for such layouts and shows that they fail on
the RTL before the mend and pass after it.

Cause and fix
-------------

When the walk reaches the filler start, it jumps to the filler target. For
a filler range that reached Ncb, ``rdm_addr_ldpc`` set that target to
position 0 with Ncb as the next boundary and no filler ahead. The walk's
next pass then ran through the filler. A block whose E is at most the
number of valid positions never comes back to the filler and was right.
The mend (commit ``dec88e7``) sets the target as a wrap does, at position
0 with the filler start as the next boundary. The row starts and the wrap
target already skip such a filler.

Cases
-----

The ``ldpc_sizes`` run now ends with three blocks on parity 1 whose filler
ends at Ncb:

==================  ====  =====  ============  ====  ===  =====  =====
Layout              Zc    Ncb    Filler        Qm    rv   E      Banks
==================  ====  =====  ============  ====  ===  =====  =====
BG1, K' 36          2     40     32 to 39      1     0    80     1
BG2, K' 375         44    352    287 to 351    2     1    914    3
BG1, K' 112         8     160    96 to 159     2     3    400    2
==================  ====  =====  ============  ====  ===  =====  =====

The first block sends +1 on every LLR, so positions 0 to 15 must sum
three passes and positions 16 to 31 two. In the third block k0 lies
inside the filler. The generator checks that every filler position leaves
as +127 and that a row of each walk wraps at least twice.

Results
-------

The run was built with Verilator from the RTL of commit ``dec88e7~1`` and
from the present RTL::

    before:  rdm_tb: run ldpc_sizes ended at cycle 10962 with 16 errors
             BENCH FAIL
    after:   rdm_tb: run ldpc_sizes ended at cycle 10962 with 0 errors
             BENCH PASS

Before the mend, beats 6 to 9 of the first block, positions 8 to 15, came
out as 2 instead of 3. Seeds 1 to 20 all failed before and passed after.
The other eleven runs pass on both builds. ``make bench`` on the present
RTL then passed every check::

    PASS  bench        16 of 16 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 181 s

Line and branch coverage are 99.80% and 99.64%, and the mutant draws
caught 29 of 30 and 20 of 20.

Not checked
-----------

The bench prints only twelve mismatches a port, so a run with many
errors hides the later ones. The model refuses a walk that comes back to
a lane within one request, so a buffer of fewer than 16 valid positions
cannot be played.
