rate-1: input rate by block size
================================

This run measures how fast the input stage takes a block of each code and
size, on the RTL of commit ``eb28d73``. The specification's Throughput
section gave 8 LLRs a cycle for every block, which holds only where the
input's requests carry whole words.

Method
------

Each block was the only block of its run, on parity 0 and banks 0 to 4,
with E 8,000 LLRs (1,000 beats), rv 0, no filler, no prior and no save.
``dmp_valid`` and the decoder's ready were held high. The cases came from
a copy of the case generator with one added run a block, and the bench
was a copy of ``rdm_tb`` that prints the cycle of each beat taken and
counts the input stage's word requests (``request_valid`` and
``request_ready`` high together). A block's cycles run from the edge that
takes its first beat to the edge that takes its last, both counted, so
1,000 cycles is the full rate. The descriptor was accepted on the edge
before the first beat in every run. Every run ended in ``BENCH PASS``,
with every output beat checked against the reference model. The copies
are not part of the repository.

Result
------

======================  ========  ==========  ============  ========
Block                   Cycles    LLRs a      Cycles a      Word
                                  cycle       beat          requests
======================  ========  ==========  ============  ========
turbo K 40              19,452    0.41        19.45         3,884
turbo K 104             8,253     0.97        8.25          1,585
turbo K 512             2,442     3.28        2.44          833
turbo K 1,024           1,572     5.09        1.57          670
turbo K 6,144           1,096     7.30        1.10          535
LDPC BG2, Zc 3, Qm 1    1,038     7.71        1.04          534
======================  ========  ==========  ============  ========

A turbo block's runs end at each sub-block column. At K 40 a column holds
few positions, so each request carries about 2.1 LLRs against about 15 at
K 6,144, and the turbo address walk is not ready for about 3 cycles after
each of the 3,851 flushes. The arbiter never held a request back and the
request queue was never full in any run, so the banks are not the limit.

Not checked
-----------

Only rv 0 and blocks without filler were measured, and only one LDPC
layout.
