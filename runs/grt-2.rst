grt-2: global route of cts-4
============================

``make grt`` on the database of cts-4 passed resource analysis and the
first routing passes, where grt-1 had stopped, and went on into FastRoute's
extra iterations for overflow. With the flow's adjustments of the time
(M2 0.45, M3 0.3, M4 and M5 0.2, M6 and M7 0.25) it had reached iteration
46 of 50 after 2 hours 14 minutes and was stopped.

To see where the overflow sits, a third session routed the same database
with only two extra iterations (``-congestion_iterations 2``, pin access
and routing in 29 minutes on 4 threads)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1104656        386539           34.99%             1 /  0 / 48
    M3             1890656        998111           52.79%             0 /  2 / 6
    M4             1621367        424039           26.15%             2 /  0 / 490
    M5             1667574        539286           32.34%             1 /  1 / 36
    M6             1133200        309635           27.32%             3 /  0 / 1875
    M7             1129020        105595            9.35%             1 /  1 / 5
    Total          8546473       2763205           32.33%             8 /  4 / 2460

The clock-gate spot of grt-1 is gone, and the vertical overflow with it
(12 left). Of the 2,433 horizontal overflow, all but 57 lies over bank
columns B and C (x 70 to 90 and 110 to 130 um), between y 80 and 260 um,
along the whole height of their stacks. Over a bank only M6 runs east and
west, since the SRAM blocks M1 to M4, and M6 also carries the straps and
the fronthaul bus. The nets are the arbiter's crossbar nets and their
unnamed logic, which join the spine to channels 1 and 2 across B and C.
M7 is 9% used.

A second session on the same database with smaller adjustments (M2 0.3,
M3 0.15, and 0.1 on M4 to M7) reached no overflow after 16 extra
iterations (23 minutes of routing on 6 threads)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1428864        498491           34.89%             0 /  0 /  0
    M3             2241311       1153572           51.47%             0 /  0 /  0
    M4             1809067        346688           19.16%             0 /  0 /  0
    M5             1877358        480792           25.61%             0 /  0 /  0
    M6             1444562        284510           19.70%             0 /  0 /  0
    M7             1437780        103603            7.21%             0 /  0 /  0
    Total         10238942       2867656           28.01%             0 /  0 /  0

Repair on its global-route parasitics then left setup at -209 ps (TNS
-23,179 ps, worst at ``arbiter.g_fetch[0].queue_row[15]``) and inserted
2,948 more hold buffers for 3,819 endpoints (hold WNS -9.4 ps within the
margin). The stage then stopped in fill placement (DPL-0050, no filler for
the LVT implant), because the fill list named only the RVT cells. Those
adjustments and fill of all three flavours are now the flow's settings.

A floorplan with 10.8 um between stacked banks, which would give the
columns M2 and M4 channels, was placed as a trial (setup WNS -62.97 ps) and
not taken further, since the smaller adjustments alone removed the
overflow.

``make grt`` with these settings was then started on the same database.
It also reached no overflow, and it was still in hold repair on
global-route parasitics (WNS -104 ps at the start of that step) when the
work stopped. Detailed routing, the GDS, the views and the sign-off of a
routed database were not run.
