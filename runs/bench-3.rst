bench-3: turbo drain at four banks
==================================

The specification gives two drain figures for a K 6,144 turbo block with
``turbo_ready`` held high: 1,537 cycles at five banks and 1,549 cycles at
four banks, where some column pairs hold three reads in a row to one bank.
Until this run only the first was measured, and it was checked only as a
beat on every cycle.

Cause and fix
-------------

A block uses four banks when its layout has four banks of 256 rows. A
K 6,144 block holds 1,216 words, so the fifth bank takes a tail of 192
rows. The case ``turbo_sizes`` now ends with such a block, with its tail on
bank 4 from row 48, which drains alone after the five-bank block. The
expected drain of a measured block is carried in the argument field of its
first expected beat, and the bench fails the run unless the measured
figure equals it. Both K 6,144 blocks of the case are checked this way.

Results
-------

From ``signoff run signoff/rdm.toml --only bench`` with the new case::

    turbo: block 03 drained in 1537 cycles, expected 1537
    turbo: block 04 drained in 1549 cycles, expected 1549
    PASS  bench        16 of 16 items passed, 48 s

======================  =========  =========  ========
Block                   Expected   Measured   Result
======================  =========  =========  ========
K 6,144, five banks     1,537      1,537      pass
K 6,144, four banks     1,549      1,549      pass
======================  =========  =========  ========

The same case with 1,548 expected for the four-bank block failed with
``drained in 1549 cycles instead of 1548``, so the check does fail on a
wrong figure. The eleven-bank workload also drained in 1,549 cycles.

Not run with the new block: coverage, mutants and the gate-level runs.
