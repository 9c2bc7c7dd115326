synth-7: formatters reworked, read data merged by channel
=========================================================

This run takes the changes that synth-6 studied into the RTL, and adds the
channel merge of grt-5. The turbo and LDPC formatters now use one-hot
pointers and selects read as AND-OR terms, and clock gates in place of
hold multiplexers where the enable comes from a short cone of registers.

Changes
-------

=====================  ====================================================  ==============  ==============
Unit                   Change                                                Cells before    Cells after
=====================  ====================================================  ==============  ==============
``rdm_turbo_out``      beat bits from 16 one-hot terms, one-hot queue        38,335          35,344
                       pointers, gated add stage, skid and prior hold
``rdm_ldpc_out``       a clock gate per queue entry, one-hot queue read,     14,813          8,100
                       gated window words, byte-shift rotation stages,
                       lane masks by sign and range, gated prior hold,
                       rotation stage, skid and block context
``rdm_arbiter``        read data merged in each crossbar channel (grt-5)     n/a             +1,838 flat
=====================  ====================================================  ==============  ==============

The unit counts come from the flow's synthesis script run on each unit
alone with its hierarchy kept.

Two enables of the study were late. The prior hold gates in both
formatters now open on ``prior_take`` alone, which comes from local
registers. A take without a valid beat loads a word that is never read,
because the hold is then empty or being used in the same cycle. The LDPC
queue keeps a gate on each entry, since ``read_data_valid`` comes straight
from a register in the arbiter.

Results
-------

The flat synthesis at SS gives::

    standard cells         100098
      flops                 29944
      clock gates             347
      buffers                9934
      logic                 59872
    cell area um2           16095.1
    Vt share of cells    LVT 31.5%, RVT 51.5%, SLVT 17.0%

That is 7,589 fewer cells than synth-5 and 98 above the limits file's
ceiling of 100,000. Sign-off's design, bench, coverage and mutant checks
pass on this RTL (``make bench``): line coverage 99.80%, branch coverage
99.64%, 29 of 30 mutants caught and 20 of 20 in control logic. The one
survivor is the equivalent mutant of synth-4 in ``rdm_addr_ldpc``.

Assertions
----------

The new one-hot pointers and selects carry assertions, and so does the
rule that a prior take never overwrites a held beat before it is issued.
Each held in all thirteen bench runs built with ``--assert`` and fired when
it was weakened on purpose. The sign-off bench compiles without
``--assert``, so sign-off does not check them.

Checked outside sign-off
------------------------

Yosys proved the turbo formatter's one-hot beat selection equal to the
earlier RTL, register for register, and the LDPC rotation stages and lane
masks equal to the indexed forms. The other changes add or recode state,
which that proof cannot pair, and rest on the bench. A bench build that
recorded the turbo formatter's ports every cycle gave the same trace as the
earlier RTL in all twelve cases and at eleven banks. ``make xcheck`` and
``make sim11`` pass on the new netlist.

Not run on this RTL here: the Murphi models, which do not cover the
formatters.
