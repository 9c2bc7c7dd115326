Runs
====

Each run that decided something has a record beside this file. Slack is
setup at SS with placement parasitics and ideal clocks, in the flow mode
(equal to ``func`` through placement).

===========  ============================  =========  =========  ==========  ========  =====  ===============
Run          Stage reached                 WNS (ps)   TNS (ps)   Hold (ps)   Overflow  DRC    Area (um2)
===========  ============================  =========  =========  ==========  ========  =====  ===============
synth-1      synthesis                     n/a        n/a        n/a         n/a       n/a    18,142 cells
place-1      detailed placement            -4,233     -69.5e6    not judged  n/a       n/a    39,106
synth-2      synthesis                     n/a        n/a        n/a         n/a       n/a    18,087 cells
place-2      detailed placement            -4.36      -4.36      not judged  n/a       n/a    38,720
ir-1         IR drop on place-2            n/a        n/a        n/a         n/a       n/a    8.86% VDD drop
bench-1      RTL bench, twelve runs        n/a        n/a        n/a         n/a       n/a    11 of 12 pass
sim11-1      workload, SOFT_BANKS 11       n/a        n/a        n/a         n/a       n/a    3,223 cycles
xcheck-1     four-state reset check        n/a        n/a        n/a         n/a       n/a    fail, then pass
murphi-1     model checks                  n/a        n/a        n/a         n/a       n/a    no error
===========  ============================  =========  =========  ==========  ========  =====  ===============

Records: ``bench-1.rst``, ``place-1.rst``, ``place-2.rst`` (with ir-1),
``xcheck-1.rst``, ``murphi-1.rst``. synth-1 and synth-2 are described in
place-1 and place-2. sim11-1 is the output of ``make sim11`` (the LDPC block
entered in 3,223 cycles at eleven banks, BENCH PASS).
