bench-2: continuous turbo drain, coverage and mutants
=====================================================

In bench-1 the turbo formatter stopped its output while its single band
buffer refilled, so a K 6,144 block took 3,337 cycles for 1,537 beats and
``test=turbo_sizes`` failed. The band buffer was rebuilt as six 16 x 16
shift arrays, one per stream and half of the band. A band is read from one
edge while the next band's column words enter at the opposite edge, and the
shift direction alternates from band to band (specification, section "Turbo
buffer"). The output now reads an array edge through an 8:1 selection
instead of a 128:1 one, and the unit became smaller.

``signoff run signoff/rdm.toml --only lock,design,bench,coverage`` then
passed every run::

    PASS  bench        16 of 16 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 62 s
    figures: bench_turbo_drain_cycles=1537 bench_ldpc_entry_cycles=3223

The first mutant run caught 25 of 30 in the first group, one short of 26.
Four survivors showed that the bench never read back the layout and
partition words that it wrote, and that it did not check ``ahb_hrdata``
between transfers. A register sweep at the end of ``test=errors`` now
writes distinct values and then their complements into all 128 layout and
partition words of both parities and reads each back, and the bench checks
that read data holds until the next transfer (doc/interface.rst, section
"AHB-Lite slave"). The fifth survivor, a stuck bit in
``rdm_addr_ldpc``'s lane carry compare, changes no output for any of the 32
values of the sum, so no test can catch it.

==============================  ============  ============
Figure                          bench-1       bench-2
==============================  ============  ============
turbo drain, K 6,144            3,337 cycles  1,537 cycles
LDPC block entry                3,223 cycles  3,223 cycles
``rdm_turbo_out`` cells alone   48,059        38,335
bench runs passing              11 of 12      12 of 12
line coverage                   not run       99.79%
branch coverage                 not run       99.65%
mutants, first group            not run       29 of 30
mutants, control group          not run       20 of 20
==============================  ============  ============

The coverage stimulus also found that an LDPC layout whose filler range
reaches ``Ncb`` gives wrong output. No NR layout does that, so the register
description now states the rule, and the testbench keeps to it. Three
branch arms stay unreached and are not excluded, since an exclusion matches
every line of the same text. Gate-level simulation was not run here.
