Runs
====

Each run that decided something has a record beside this file. Slack is
setup (WNS, TNS) at SS and hold at FF in ps, in the flow mode, with
placement parasitics, ideal clocks before the tree and propagated clocks
after it. Area is the design area in um2 unless the column says otherwise.

===========  ============================  =========  =========  ==========  ========  ========  ===============
Run          Stage reached                 WNS (ps)   TNS (ps)   Hold (ps)   Overflow  DRC       Area (um2)
===========  ============================  =========  =========  ==========  ========  ========  ===============
synth-1      synthesis                     n/a        n/a        n/a         n/a       n/a       18,142 cells
place-1      detailed placement            -4,233     -69.5e6    not judged  n/a       n/a       39,106
synth-2      synthesis                     n/a        n/a        n/a         n/a       n/a       18,087 cells
place-2      detailed placement            -4.36      -4.36      not judged  n/a       n/a       38,720
ir-1         IR drop on place-2            n/a        n/a        n/a         n/a       n/a       8.86% VDD drop
bench-1      RTL bench, twelve runs        n/a        n/a        n/a         n/a       n/a       11 of 12 pass
sim11-1      workload, SOFT_BANKS 11       n/a        n/a        n/a         n/a       n/a       3,223 cycles
xcheck-1     four-state reset check        n/a        n/a        n/a         n/a       n/a       fail, then pass
murphi-1     model checks                  n/a        n/a        n/a         n/a       n/a       no error
bench-2      RTL bench, cover, mutants     n/a        n/a        n/a         n/a       n/a       12 of 12 pass
synth-3      synthesis                     n/a        n/a        n/a         n/a       n/a       17,972 cells
place-3      detailed placement            -1.47      -4.09      not judged  n/a       n/a       39,251
cts-1        clock tree trials             n/a        n/a        n/a         n/a       n/a       latency 685 ps
cts-2        clock tree, repair            -525       -34,554    -153        n/a       n/a       41,638
grt-1        global route                  n/a        n/a        n/a         stopped   n/a       n/a
scan-1       shift simulation, cts-2       n/a        n/a        n/a         n/a       n/a       46 chains pass
cts-3        clock tree, repair            -159       -40,918    2.6         n/a       n/a       40,999
place-4      detailed placement            -77.53     -173.41    not judged  n/a       n/a       39,304
cts-4        clock tree, repair            -145       -32,110    0.6         n/a       n/a       41,026
grt-2        global route                  n/a        n/a        n/a         2,460     n/a       n/a
logic-1      sign-off netlist checks       n/a        n/a        n/a         n/a       n/a       rtl, structure,
                                                                                                 crossings pass
bench-3      turbo drain, four banks       n/a        n/a        n/a         n/a       n/a       1,549 cycles
grt-3        global route, repair, fill    -210.14    -24,354    -16.54      0         n/a       41,328
route-1      detailed route, stopped       n/a        n/a        n/a         n/a       79,985    n/a
synth-4      synthesis                     n/a        n/a        n/a         n/a       n/a       116,000 cells
synth-5      synthesis                     n/a        n/a        n/a         n/a       n/a       107,687 cells
grt-4        congestion maps, place-4      -77.53     -173.41    not judged  1,534     n/a       n/a
place-5      detailed placement            -66.86     -130.10    not judged  n/a       n/a       38,080
synth-6      formatter cell study          n/a        n/a        n/a         n/a       n/a       98,568 cells
grt-5        congestion maps, channel      -78.93     -2,667     not judged  335       n/a       n/a
cts-5        clock tree, SRAM buffers      -55.82     -7,794     1.04        n/a       n/a       39,722
synth-7      synthesis                     n/a        n/a        n/a         n/a       n/a       100,098 cells
route-2      detailed route, one pass      -100.41    -776.78    -294.43     0         106,435   39,422
signoff-1    full sign-off, extracted      -75.7      -1,421     -283.4      0         20 rules  FAIL verdict
cts-6        clock tree, gate clones       -128.09    -1,767     5.01        n/a       n/a       38,665
grt-6        global route, repair          -301.23    -3,221     -58.00      0         n/a       38,690
route-3      detailed route, five passes   -301.23    -3,221     -58.00      0         822       38,690
ir-2         IR drop, grid trials          n/a        n/a        n/a         n/a       n/a       9.61% VDD drop
signoff-2    full sign-off, extracted      -260.4     -3,444     -62.0       0         4 rules   FAIL verdict
cts-7        clock tree stages, trials     -128.09    -1,767     5.01        n/a       n/a       38,665
ir-3         IR drop, 36 um bump lattice   n/a        n/a        n/a         n/a       n/a       2.71% VSS drop
equiv-1      synthesis, rtl proof          n/a        n/a        n/a         n/a       n/a       99,728 cells
synth-8      synthesis                     n/a        n/a        n/a         n/a       n/a       100,269 cells
grt-7        bank channels, global route   -75.02     -1,157     -48.99      0         n/a       38,133
views-1      hand-off views, read back     -260.4     n/a        -62.0       n/a       n/a       all views read
grt-8        hold repair at global route   -27.82     -247.96    5.72        0         n/a       38,644
route-4      detailed route, five passes   -27.82     -247.96    5.72        0         444       38,644
signoff-3    release sign-off, extracted   -23.0      -200.3     -13.8       0         2 rules   FAIL verdict
views-2      hand-off views, read back     -23.0      n/a        -13.8       n/a       n/a       all views read
route-5      cell padding, five passes     -41.90     -2,969.79  4.21        0         306       38,621
grt-9        pipelined read, padding       -135.29    -26,095    stopped     0         n/a       n/a
eco-1        ECO repairs, release route    +1.76      0          5.00        n/a       stopped   +0.1%
ir-4         IR drop by layer, SRAM halo   n/a        n/a        n/a         n/a       n/a       24.1 mV model
cts-8        wide trunk, 128 taps          -30.14     n/a        5.00        n/a       n/a       363.5 ps grt
signoff-4    pipelined read, sign-off      -510       -78,790    -41.2       0         2,072     FAIL, reverted
eco-2        ECO second route, release     n/a        n/a        n/a         n/a       65,671    stopped, memory
signoff-5    wide trunk, SRAM halo         -21.3      -483.1     -19.9       0         1,979     FAIL
route-6      trunk of legal widths         -24.75     -206.18    9.90        0         995       n/a
signoff-6    padding, narrow taps, ECO     -51.4      -2,710     -36.8       0         471       OPEN
place-6      partial blockage, south-west  n/a        n/a        n/a         n/a       n/a       16.6% cell area
place-7      density cap, register read    n/a        n/a        n/a         n/a       n/a       7.5 pins a um2
signoff-7    density cap, ECO order        -47.9      -2,866     -27.4       0         122       OPEN
grt-10       trunk off M4, clock from M5   -488.26    -118,136   3.31        0         n/a       stopped
route-7      trunk guides from M5          -33.03     -2,743     -6.01       0         104       n/a
bench-4      RTL bench, three new cases    n/a        n/a        n/a         n/a       n/a       fail, then pass
grt-11       repair on read-back SPEF      -135.10    -14,276    10.01       n/a       n/a       stopped
grt-12       M2 0.4, M4 0.2 held back      -283.13    -17,179    -0.82       0         n/a       39,230
signoff-8    mended RTL, ECO off           -298.1     -29,330    -39.6       0         2,185     FAIL, stale row
rate-1       input rate by block size      n/a        n/a        n/a         n/a       n/a       19,452 cycles,
                                                                                                 turbo K 40
grt-13       repair after second route     -159.44    -3,957     n/a         0         n/a       n/a
bench-5      filler that ends at Ncb       n/a        n/a        n/a         n/a       n/a       fail, then pass
place-8      sparse box over south band    +7.56      0          not judged  3,920     n/a       24,297
route-8      present RTL, ten passes       -153.00    -20,268    -2.59       0         598       n/a
signoff-9    present RTL, timing ECO       -93.9      -3,652     -2.2        0         673       FAIL
place-9      trials on the hot spot        +10.58     0          not judged  n/a       n/a       24,442
grt-14       inflated placement, global    -432.29    -51,058    -3.59       0         n/a       n/a
eco-3        ECO, strong gates, scan_en    -116.45    n/a        10.01       0         615       not signed off
bench-6      row bases of 128 and above    n/a        n/a        n/a         n/a       n/a       fail, then pass
route-9      arbiter remap, ten passes     -100.30    -21,705    2.96        0         0         38,448
signoff-10   remap layout, timing ECO      -87.9      -11,970    -4.7        0         0         OPEN
===========  ============================  =========  =========  ==========  ========  ========  ===============

Records: ``bench-1.rst``, ``bench-2.rst``, ``place-1.rst``, ``place-2.rst``
(with ir-1), ``place-3.rst`` (with synth-3), ``cts-1.rst``, ``cts-2.rst``,
``grt-1.rst`` (with scan-1), ``cts-3.rst``, ``place-4.rst`` (with cts-4),
``grt-2.rst``, ``logic-1.rst``, ``bench-3.rst``, ``route-1.rst`` (with grt-3), ``synth-4.rst``, ``synth-5.rst``, ``grt-4.rst``, ``place-5.rst``, ``synth-6.rst``, ``grt-5.rst``, ``cts-5.rst``, ``synth-7.rst``, ``route-2.rst``, ``signoff-1.rst``, ``cts-6.rst``, ``route-3.rst`` (with grt-6), ``ir-2.rst``, ``signoff-2.rst``, ``xcheck-1.rst``, ``murphi-1.rst``, ``cts-7.rst``, ``ir-3.rst``, ``equiv-1.rst``, ``synth-8.rst``, ``grt-7.rst``, ``views-1.rst``, ``grt-8.rst``, ``route-4.rst``, ``signoff-3.rst``, ``views-2.rst``, ``route-5.rst``, ``grt-9.rst``, ``eco-1.rst``, ``ir-4.rst``, ``cts-8.rst``, ``signoff-4.rst``, ``eco-2.rst``, ``signoff-5.rst``, ``route-6.rst``, ``signoff-6.rst``, ``place-6.rst``, ``place-7.rst``, ``signoff-7.rst``, ``grt-10.rst``, ``route-7.rst``, ``bench-4.rst``, ``grt-11.rst``, ``grt-12.rst``, ``signoff-8.rst``. The overflow of grt-2 is
that of a route stopped after two extra iterations. synth-1 and synth-2 are described in
place-1 and place-2. sim11-1 is the output of ``make sim11`` (the LDPC block
entered in 3,223 cycles at eleven banks, BENCH PASS). views-1 builds and
reads back the views of the signoff-2 design, and its slack is that of the
netlist, SPEF and ``func`` SDC views. signoff-3 is the sign-off of
release 1.0, run by ``make signoff`` from a clean checkout, and views-2
reads back the views of that build.

The slack of grt-9 is that of the setup repair at global route. eco-1
gives the ECO's repaired timing before its route, with margins of 5 ps and
no parasitics on the new nets, and its route stopped with DRT-1231. ir-4
and cts-8 are studies outside the flow. ir-4 gives its model's VSS drop
at ``clock_node_72`` with the 0.5 um SRAM halo, and cts-8 the latest sink
at SS on global route with its slack at placement. signoff-4 gives
sign-off's extracted figures of a change that has been reverted since.
eco-2 gives the router's violations after its first pass, where the run
was stopped for lack of memory.
signoff-5 gives sign-off's extracted figures of commit ``beb92dd``, with
the router's violations in the DRC column.
route-6 gives the slack of global route and the router's violations after
five passes.
signoff-6 gives sign-off's extracted figures of commit ``a1a4a7a`` after
the timing ECO, with the markers of sign-off's routing check in the DRC
column.
place-6 gives the share of cell area in its capped box after global
placement.
place-7 gives the signal pins a square micrometre in the capped box of
the trial that the flow takes.
signoff-7 gives sign-off's extracted figures of the flow of commit
``b995146`` after the timing ECO, with the markers of sign-off's routing
check in the DRC column.
grt-10 gives the slack at the end of global route with ``MIN_CLOCK_LAYER``
at M5, the trial that the record describes before its probes.
route-7 gives the slack at the end of global route and the router's
violations after five passes, with the trunk routed from its own guides.
bench-4 gives the bench's verdict on the cases of three RTL faults,
before and after their mends.
grt-11 gives the stage's slack after setup and hold repair on the global
route's read-back parasitics. Its second route did not converge.
grt-12 gives the slack at the end of the global route stage, after its
second route, with less held back on M2 and M4.
signoff-8 gives sign-off's extracted figures of the present RTL and flow
with the timing ECO off, with the markers of sign-off's routing check in
the DRC column. Its verdict failed only on the pending row of the clock
check, which had nothing left under it.
rate-1 gives the cycles that a block of E 8,000 takes to enter, for the
smallest turbo block.
grt-13 gives the setup at SS after a threshold swap on the read-back
parasitics of grt-12's second route, before any reroute.
bench-5 gives the bench's verdict on LDPC layouts whose filler ends at Ncb,
before and after the mend of the LDPC address.
place-8 gives the placement slack and the overflow of a first global route
with two rip-up iterations, with the sparse box over the south band.
route-8 gives the slack at the end of global route and the router's
violations after ten passes, for the present RTL.
signoff-9 gives sign-off's extracted figures of the route-8 layout after
the timing ECO, with the markers of sign-off's routing check in the DRC
column.
place-9 gives the placement slack and the placement area of the trial
with a second sparse box.
grt-14 gives the slack at the end of global route for the placement with
stronger routability inflation (trial D of place-9), with hold at SS.
eco-3 gives the ECO timer's setup and hold after its repairs, and the
router's violations after its fifteen passes. Its ECO is not in the flow.
bench-6 gives the ``partition`` run's verdict on a block whose row base
is 130, with the top bit of the partition select cut and without.
route-9 gives the slack at the end of global route and the router's
violations after ten passes, for the present RTL.
signoff-10 gives sign-off's extracted figures of the route-9 layout after
the timing ECO, with the markers of sign-off's routing check in the DRC
column.
