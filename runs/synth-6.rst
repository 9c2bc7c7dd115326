synth-6: where the formatters' cells go
=======================================

After synth-5 the turbo and LDPC formatters are the two units not yet
reworked. Each was synthesized alone with the flow's script and its
hierarchy kept, and every cell that is not a flop or a clock gate was
shared among the register groups that its cone feeds. Each proposed change
was then written into a scratch copy of the RTL and synthesized. The
copies are not in the repository, and this run changes no design file.

Turbo formatter
---------------

The unit has 13,930 flops, 42 clock gates and 24,363 other cells.

=====================================  ======  ===================================  ======
Structure                              Cells   Change tried                         Saving
=====================================  ======  ===================================  ======
band shift cells (10,800 bits)         13,199  none, one 2:1 cell a bit by plan     0
free edges and the five-word queue     3,274   one-hot head and AND-OR queue read   578
edge read and beat select              3,070   16 one-hot terms a bit               1,745
saturating add, output, skid           1,037   clock gates for the hold muxes       302
prior hold and count                   277     clock gate on the prior hold         182
=====================================  ======  ===================================  ======

LDPC formatter
--------------

The unit has 2,486 flops, one clock gate and 12,326 other cells.

=====================================  ======  ===================================  ======
Structure                              Cells   Change tried                         Saving
=====================================  ======  ===================================  ======
queue write (10 x 128)                 2,983   a clock gate per entry               3,284
queue read and window words            3,313   one-hot read, gated window words     1,930
rotation by bytes                      1,920   four explicit shift stages           380
filler and zero lane masks             553     range check and 4-bit compare        161
prior hold, lane mask and count        612     clock gate on the prior hold         358
saturating add, output, skid           1,873   clock gates for the hold muxes       816
=====================================  ======  ===================================  ======

Results
-------

With all changes the turbo formatter has 35,430 cells (38,335 before) and
the LDPC formatter 8,479 (14,813). The flat synthesis of the whole design
with both gives 98,568 cells against 107,687, with 29,937 flops and 346
clock gates, about 1,400 under the 100,000 ceiling.

The twelve bench cases passed on a bench build with both changes, outside
sign-off, and a turbo mutant without the beat order's bit reversal failed
four of five turbo cases. Yosys's induction proved the one-hot edge read,
the rotation stages and the lane masks equal to the present RTL. At SS,
unplaced and with ideal clocks, the worst register-to-register slack of
the turbo formatter fell from 476.5 to 451.1 ps and that of the LDPC
formatter from 489.1 to 467.9 ps.

Two of the gates take late inputs on their enables, ``prior_valid`` in
both formatters and ``read_data_valid`` in the LDPC queue. Without the two
prior gates the saving is about 540 cells smaller.

Not run on these changes: coverage, mutants, the eleven-bank workload, the
four-state reset check, placement and any wired timing. The clock-gate and
one-hot pointer changes were checked by the bench only.
