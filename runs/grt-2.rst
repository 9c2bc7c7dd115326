grt-2: global route of cts-4
============================

``make grt`` on the database of cts-4 passed resource analysis and the
first routing passes, where grt-1 had stopped, and went on into FastRoute's
extra iterations for overflow. A second session on the same database with
smaller adjustments (M2 0.3, M3 0.15, and 0.1 on M4 to M7) did the same.
Each iteration took one to three minutes, and neither run had ended when
this record was written (iterations 34 and 16 of 50).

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

The fix for the next placement is to open the stacks: 10.8 um between
stacked banks (``BANK_GAP_UM``) gives each column two gaps with free M2 and
M4 tracks, and M6 gets an adjustment of 0.1 in place of 0.25, since its
straps already take their own tracks. Detailed routing, the GDS, the views
and the sign-off of a routed database were not run on cts-4.
