bench-4: blocks accepted behind a pending setup, and E of 131,065
=================================================================

Two faults of the input stage lost blocks or hung the input, and reading
the RTL for the same patterns found a third in the arbiter. This run adds
bench cases for them and shows that the cases fail on the RTL before the
mends and pass after them.

Cause and fix
-------------

The input stage captures a block's tag when its first beat is seen, and
its descriptor, layout and slot in the later framing states. The walk
engine copies these registers only when it starts the block, and it starts
a block only once it has emitted the block before. When block B was
accepted while block A was still in the engine, the next block's first
beat overwrote B's registers before B's copy. B then walked with another
block's parity, index, descriptor or slot. Six one-beat blocks back to
back gave five blocks out, one of them all zeros, and the parity never
finished. The mend (commit ``03b14ed``) holds a first beat while a setup
is pending, so every register that the copy reads keeps its block's value
until the copy.

The beat count of a block was ``(E + 7) >> 3`` in 17 bits. For E of
131,065 to 131,071 the sum wrapped to zero, the count never reached the
last beat, and the input took the next block's beats as its own until the
transpose buffer filled and ``dmp_ready`` stayed low. The mend adds one to
``E >> 3`` when the low three bits are not all zero.

In the arbiter, a block that leaves while its formatter's clear is still
blocked by the combiner waits in a register until that clear is written.
A second leave on the same formatter rewrote that register, so the first
block's slot was never freed and its parity never counted it as left. The
clears of one formatter are written in order, so when the second leave
comes, every clear of the waiting block is done. The mend (commit
``17e8935``) frees the waiting slot then and lets the second leave wait
in its place. No other sum of E, K, Zc, Ncb, filler counts, row and word
counts or ARM counts was found to wrap within the specification's ranges.

Cases
-----

The ``arming`` run now ends with three parts: six one-beat blocks offered
back to back on disjoint rows of one bank; a slow turbo block (K 40, E 300)
with two short LDPC blocks on another bank behind it, each offered 40
cycles after the block before; and, for gaps of 0 to 40 cycles, a first
beat of the unarmed parity behind a turbo block with a prior and a short
LDPC block. The ``repetition`` run now ends with a block of E 131,065
(16,384 beats) followed by a short block of another layout. The ``stalls`` run now ends with two
short LDPC blocks and a long block of E 6,000 that combines on the bank
of the second short block's tail word. A pause of 1 to 12 cycles in the
long block's input frees that bank, the tail read goes, and its clear
waits while both short blocks leave, the first one held at its last beat
for 300 cycles. Each step polls ARM0 for three leaves. The sign-off
bench allows at most twelve runs, so the parts extend three of them. The
earlier entries of the three runs are unchanged, and the testbench keeps
32,768 entries a stream, since the demapper file of ``repetition`` holds
20,504.

Results
-------

Verilator builds of the bench with the RTL before and after the input
stage's mend::

    before: ERROR cycle 11001: ldpc: beat 15 of tag 01
              got  first 0 last 0 tag 01 data 00000000000000000000000000000000
    before: ERROR cycle 47929: watchdog, no progress since cycle 27928
    after:  rdm_tb: run arming ended at cycle 24072 with 0 errors
    after:  rdm_tb: run repetition ended at cycle 28361 with 0 errors

=====================================  ==================  ==================
Part                                   Before the mend     After the mend
=====================================  ==================  ==================
six one-beat blocks (``arming``)       fail, zero LLRs     pass
                                       and a lost block
slow turbo block first                 fail, tag 02 for    pass
                                       tag 01
first beat of the unarmed parity,      fail at every gap,  pass
nine gaps from 0 to 40 cycles          LDPC block zero
E 131,065 and a short block            fail, input hangs   pass
(``repetition``)                       after four beats
same with E 131,064                    pass                pass
=====================================  ==================  ==================

The second, third and fifth rows come from builds that play each part on
its own, since the full ``arming`` run stops at its first failing part.

With the arbiter before its mend, ``stalls`` fails at the step with a
pause of 5 cycles, where ARM0 reads 3 accepted and 2 left with the parity
still armed::

    ERROR cycle 32829: bus: poll of 0010 gave up, last 80020303 response 0
    ERROR cycle 32834: bus: read 0008 gave 00000000, want 00000001 (mask 0000000f)

With the mend it passes at 34,303 cycles (21,225 before the new part).
Only the pauses of 5 and 6 cycles reach the fault in the present design.
The other twelve runs give the same cycle counts with either arbiter.
The workload's LDPC entry stays at 3,223 cycles. With both mends and all
three cases, ``signoff run signoff/rdm.toml --only
lock,design,bench,coverage,mutants`` gives::

    PASS  bench        16 of 16 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 185 s

with 99.80% of lines and 99.64% of branches covered and 29 of 30 and 20
of 20 mutants caught. The survivor is the equivalent mutant of run synth-4.

Not checked
-----------

The arbiter's part reaches the fault only through its timing, so a
change of the design's timing can move it off the two hitting pauses
without failing the run. The gap sweep does not narrow the window of the
first fault: every gap
fails before the mend. The hang case does not read the ``length_error``
bit, since the bus waits for the parity to finish and the run stops there.
