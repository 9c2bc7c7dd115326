grt-7: row channels between the banks, judged at global route
==============================================================

Four revisions of the floorplan went from the synth-7 netlist through
placement, the cts-6 clock tree and global route with repair, each on 4
threads in a build of its own, to be judged against grt-6. The RTL and
synthesis changes made since synth-7 were not in these builds.

Cause
-----

Only M5, M6 and M7 cross a bank, and M5 and M7 run north to south, so each
column of three touching banks is a wall that east-west nets cross on M6
alone. The global router's guides of grt-6, summed in bins of 2.16 um and
divided by the raw tracks of each layer, give this across column B and the
channel west of it (mean over y 50 to 290 um)::

    x um    M2    M3    M4    M5    M6    M7
    62.6  2.60  1.76  0.97  1.02  0.45  0.38   channel 1, beside the bank pins
    64.8  2.43  1.82  0.96  1.09  0.55  0.43
    75.6  0.01  0.00  0.02  0.28  0.63  0.12   over column B
    84.2  0.01  0.00  0.01  0.10  0.53  0.07

M6 over the column carries 0.53 to 0.65 of its raw tracks, with about 0.75
left by the straps. M5 beside the bank pins, where the crossing nets climb
from M4, is full, while M7 there is at 0.4. The M2 and M3 figures count
the guides at pins too and are high everywhere that cells stand.

Trials
------

============================  ==========  ==========  ==========  ==========  ==========
Figure                        grt-6       a           b           c           d
============================  ==========  ==========  ==========  ==========  ==========
bank channel                  2.16 um     10.8 um     17.28 um    2.16 um     10.8 um
descriptor tables             spine       south       south       spine       spine
M5 adjustment                 0.15        0.15        0.15        0.30        0.15
setup WNS after the tree      -128.09 ps  -86.22 ps   -120.26 ps  as grt-6    -83.03 ps
setup TNS after the tree      -1,767 ps   -1,570 ps   -2,057 ps   as grt-6    -849 ps
overflow                      0           0           11          0           0
global route wire             1.90 m      2.19 m      2.35 m      1.95 m      1.86 m
M3 usage                      55.8%       57.7%       60.8%       57.9%       52.1%
M5 usage                      36.8%       46.3%       51.3%       41.6%       37.0%
M6 usage                      30.3%       30.8%       32.8%       31.1%       27.8%
global route time             7 min       51 min      73 min      17 min      7 min
setup WNS at grt              -301.23 ps  -376.15 ps  stopped     stopped     -75.02 ps
setup TNS at grt              -3,221 ps   -359,714    stopped     stopped     -1,157 ps
hold WNS at grt               -58.00 ps   -328.55 ps  stopped     stopped     -48.99 ps
nets detoured                 1,266       1,936       n/a         n/a         1,842
longest detour                584 um      795 um      n/a         n/a         476 um
============================  ==========  ==========  ==========  ==========  ==========

A detoured net has guides longer than twice its bounding box plus 50 um.
The trial runs shared the machine with other work, so their times are only
a guide.

Trial a moved the descriptor tables out of the spine to the south strip,
back to back and facing west and east, to take their pins out of the
2.3 um slot that they face against the back of column B. The placer then
filled the whole height of the spine with logic, M4 and M5 there rose to
1.2 to 1.6 of their tracks, and the tree's node nets were routed round it
(``clock_node_1_net`` 795 um of guides for a 300 um box), so the clock
arrived up to 276 ps late on one tap. Trial b, with taller channels and
the same table move, overflowed and was stopped in its design repair.
Trial c kept the floorplan of grt-6 and reserved more of M5 to push the
long vertical wires onto M7. It routed without overflow, but its design
repair had not ended after 40 minutes and was stopped.

Trial d, with 10.8 um channels and the tables left in the spine, is the
revision taken into the flow (``BANK_CHANNEL_UM``). Its setup slack at
global route is -75.02 ps against -301.23 ps, and the worst paths are now
the output ``harq_ld_ready`` (-75.02 ps, which the RTL now registers, run
synth-8) and ``harq_sv_ready`` into the turbo formatter's output gate
(-62.10 ps). The guides over column B fell to 0.46 to 0.51 of the tracks,
but M5 beside its bank pins stayed at 0.94 to 1.07, so the narrow point
there remains. The detour count rose, while the longest detour fell from
584 to 476 um; the longest are repair buffers' nets (``net19865``,
``net22027``).

Not checked
-----------

No trial went through detailed routing or sign-off. Whether a detoured
net of trial d lies on a path within 100 ps of failing was not checked.
The south corner of column B, where route-3's markers lay, keeps the
descriptor tables in the spine, so the routing, DRC and LVS misses there
are not addressed by this revision. The design review of the revision
(findings F1 to F6 of the design review) asks for a timing budget of the
outer banks' paths, which grow by 8.6 um each way.

The whole design at commit ``6c56599``
--------------------------------------

The flow then ran from synthesis to global route on 6 threads at commit
``6c56599``, with the registered ``harq_ld_ready`` (synth-8), the
synthesis that keeps every register (equiv-1) and the row channels:
100,289 cells at synthesis, setup -29.07 ps and TNS -273.97 ps after the
tree, hold -7.90 ps after its repair, and at global route no overflow,
1.82 m of wire, setup -27.11 ps and TNS -76.54 ps, against -301.23 ps and
-3,221 ps in grt-6. Hold at global route is -79.19 ps, not repaired
there. This build stopped after global route.
