synth-5: decoded selects in the arbiter
=======================================

A synthesis of the arbiter alone gave 30,900 cells. Synthesizing copies
with one structure removed at a time placed them as follows: about 2,600
cells for each of its four 128-way partition lookups (the combiner's
remap, the two fetch queues and the block setup), about 9,800 in the
scoreboard's ranges and compares, about 3,800 in the pick of a stored
block for each formatter, about 5,600 in the three 12-way bank read ports,
and about 1,900 in the zeroing of write data.

Fix
---

The four partition lookups and the pick of a stored block now decode
their index and combine the entries in an AND-OR tree. The scoreboard's
two row comparisons take the borrow of a 9-bit difference. Each bank's
address is the OR of the rows of its granted sources, in place of a
priority chain. This relies on one source at most holding a bank in any
cycle and on the clear counter resting at zero once the clear is done. An
assertion in the arbiter checks the first in every cycle out of reset.
No port or cycle changed: a trace of the arbiter's and combiner's ports
and of every bank access over all twelve bench runs matched the earlier
RTL cycle for cycle, and a wrong address merge made nine of the twelve
traces differ.

Results
-------

===================  ==========  ==========  ==========
Flat ``make synth``  synth-3     synth-4     synth-5
===================  ==========  ==========  ==========
standard cells       126,597     116,000     107,687
flops                29,926      29,926      29,926
buffers              11,463      10,510      10,097
other logic          84,882      75,235      67,335
cell area (um2)      17,971.9    17,299.3    16,683.5
===================  ==========  ==========  ==========

The arbiter alone fell from 30,900 to 22,024 cells. The combiner was
tried in two forms that came out larger and is unchanged.

The bench, coverage and mutants pass in a copy of CI on this RTL::

    PASS  coverage     3 of 3 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 314 s

A bench build with ``--assert`` ran all thirteen case files, ``workload11``
included, with no assertion failure. The same build with the
assertion weakened to "no source holds the bank" failed at once, so the
assertion is live. The sign-off bench compiles without ``--assert``, so
it does not check it.

Timing was judged only at synthesis with ideal clocks and no wires: the
arbiter's worst slack went from 212 to 255 ps. Equivalence, the
gate-level runs and every later stage have not been run on this RTL.
