route-2: first routed database
==============================

The synth-7 netlist went through the whole flow in one build: place
(1,302 s), stitch, clock tree (596 s), global route (1,238 s), one pass of
the detailed router (2,046 s with pin access), the final database (ECO
off), GDS and views. The clock tree stage still had the SRAM clock buffers
of cts-5 but not yet the fix for cloned clock gates below.

Global route
------------

Global route at the committed adjustments ended with no overflow after 11
extra iterations, in five minutes, and the stage took 21 minutes in all,
against about two hours in grt-3. With hold repair gone from the stage
(grt-5), the repaired design gave::

    worst slack max -100.41
    worst slack min -294.43
    tns max -776.78
    Design area 39422 um^2 54% utilization.

The worst hold path ends in ``arbiter.g_slot[2].store_block``. Its clock
comes through a leaf buffer of 234 ps and a 116 ps wire at FF, since the
slot's 128 block registers lie all over the die and one gated clock feeds
them.

Detailed route
--------------

The first pass took 29.5 minutes on 14 threads, against 97 minutes in
route-1, and peaked at 46 GB. It left 106,435 violations, nine in ten on
M2 to M4::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing    1463      0   1874      0   9588      0   5502      0    433      0     47      0     18
    CutSpcTbl            0      0      0      0      0   1387      0   1704      0    122      0     70      0
    EOL                  0      0   3954      0   1967      0    677      0    170      0     43      0      9
    Metal Spacing        0      0   2315      0   9287      0   2027      0   1289      0    255      0    100
    Recheck             40      0   6655      0   4842      0   1779      0    458      0     47      0      1
    Short                0      1   6908    493   5315    155   2155    194   1629     27    234     20     76
    eolKeepOut           0      0  20058      0   6026      0   3819      0    989      0    177      0     36

An earlier start with ``ROUTE_ITERATIONS`` at 1 showed that the count is
the last pass, not the number of passes: it went on into a second pass,
which was stopped. The setting is now 0.

Cause of the violations
-----------------------

Global route put 41% of the wire on M3 (646,000 um) and used only 4.6% of
M7, since the low adjustments of ``ROUTE_ADJUSTMENTS`` (0.15 on M3, 0.1
above) leave M3 nearly all its tracks. M3 is also where the cells' pins
are reached, so the detailed router meets more wires there than it can
place. Two maps of the clock-tree database with higher adjustments,
``global_route -congestion_iterations 50`` on four threads:

===========================================  ==========  =========  =========  ========
Adjustments M2, M3, M4, M5, M6, M7           M3 demand   M5 demand  M7 demand  Overflow
===========================================  ==========  =========  =========  ========
0.3, 0.15, 0.1, 0.1, 0.1, 0.1 (committed)    1,112,071   483,756    63,662     0
0.5, 0.4, 0.25, 0.15, 0.15, 0.1              885,110     738,557    204,915    0
0.65, 0.5, 0.3, 0.15, 0.15, 0.15             not ended   n/a        n/a        n/a
===========================================  ==========  =========  =========  ========

The third map had not ended after 33 extra iterations.

The second row moves a fifth of M3's demand to M5 and M7 with no overflow,
in 23 minutes of global route.

Cloned clock gates
------------------

The tree builder cloned eight clock gates (``clone_1_*``). A clone comes
without a clock, and the stage hung only the gates that it had listed
before the build on their taps. The clones' 318 registers, among them
``ldpc_out.out_llr`` and the turbo formatter's output register, were left
with no clock in the final netlist. Sign-off's crossings check found them
(see signoff-1), and the shift simulation failed on the ten chains that
pass through them. The stage now hangs every gate whose clock pin is
free.

Not done on this database: the ECO, antenna repair (the kit states no
antenna rules) and any further pass of the detailed router.

Second build
------------

A second build from the same placement ran the clock stage with the fix
for cloned gates (355 gates hung, 347 listed before the build) and global
route with the new adjustments. The clock tree now times the formerly
unclocked registers, and setup after it fell to -160.63 ps, with hold at
-71.76 ps after 12,193 hold buffers. Global route ended with no overflow,
setup at -236.66 ps (TNS -134,327 ps) and hold at -457.76 ps. The first
pass of the detailed router left 80,092 violations, against 106,435, and
fewer on M3 (7,565 corner spacing against 9,588, 1,801 shorts against
5,315). That build was not taken further in this run, so it has no GDS and
no sign-off.
