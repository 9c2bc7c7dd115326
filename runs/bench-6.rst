bench-6: partition row bases of 128 and above
=============================================

The arbiter reads a partition entry, a physical bank and an 8-bit row
base, through a decoded AND-OR select. The same select feeds the
combiner's remap, both formatter fetch queues and the range check that
decides whether a new block may enter beside the blocks in flight. A
fault that drops bit 11 of the entry, the top bit of the row base,
passed all twelve bench runs. This run adds a case that fails on it.

Cause
-----

Every unit that maps a logical row reads the same select. Without bit 11
a block whose row base is 128 or more lands 128 rows lower in every one
of them, and its range check sees the lower rows too. The data stay
consistent, so no beat changes. Only the decision to enter changes. A
block can then wait for an older block that it does not touch, or enter
beside one that it does. The bench compares beats in order on each port
and never checked when a block entered, so the earlier runs passed with
the fault, at a few hundred cycles' difference in the ``partition`` run.

Case
----

The ``partition`` run now ends with two blocks on bank 2 of parity 0:

=======  ========================  ===========  =====  ==  ===
Block    Layout                    Rows         Port   rv  E
=======  ========================  ===========  =====  ==  ===
held     turbo, K 40, one bank     0 to 63      turbo  0   300
upper    LDPC BG2, Zc 2, Ncb 100   130 to 136   LDPC   1   26
=======  ========================  ===========  =====  ==  ===

The turbo decoder's stream waits for the LDPC block's last beat before it
takes the held block. The two ranges are apart only by bit 7 of the row
base. So the LDPC block must enter and leave while the held block is in
flight, and a design that sees its rows at 2 to 8 waits for the held
block, which in turn waits for it. The watchdog then ends the run. The
earlier parts of the run are unchanged, since the generator draws their
values first.

Results
-------

The bench was built with Verilator from the present RTL and from a copy
of it with the replication ``{12{...}}`` of the partition select in
``rdm_arbiter`` cut to ``{11{...}}``, and both ran ``+test=partition``::

    present RTL, new case:   rdm_tb: run partition ended at cycle 27487 with 0 errors
                             BENCH PASS
    fault, new case:         ERROR cycle 46995: watchdog, no progress since cycle 26994
                             BENCH FAIL
    present RTL, old case:   rdm_tb: run partition ended at cycle 26068 with 0 errors
    fault, old case:         rdm_tb: run partition ended at cycle 26259 with 0 errors

At the stall the demapper offers the LDPC block's first beat and the
turbo stream waits for its event. ``make bench`` on the present RTL with
the new case then passed every check::

    PASS  bench        16 of 16 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 188 s

Line and branch coverage are 99.80% and 99.64%, and the mutant draws
caught 29 of 30 and 20 of 20, as in bench-5. The survivor is the
equivalent mutant of run synth-4. The workload's LDPC entry stays at
3,223 cycles and the turbo drain at 1,537.

Not checked
-----------

The fault ran in the ``partition`` run only. The case checks bit 7 of
the row base on one bank and one parity, with the higher base on the
LDPC block. Other bits of the entry are not aimed at by a case of their
own. The weaknesses of the earlier bench runs stand: the bench prints
only twelve mismatches a port, and the model cannot play a buffer of
fewer than 16 valid positions.
