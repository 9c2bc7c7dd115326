Kilauea-RDM integration notes
=============================

The block
---------

``rdm`` is the uplink de-rate matcher and HARQ combiner of the baseband, and
you place it four times, once for each uplink cluster. It takes demapped
LLRs on its west edge, rebuilds each code block's circular buffer in twelve
soft banks, adds the HARQ prior from its north edge as the block leaves, and
sends the block east to the LDPC or turbo decoder in decoder order. The
fronthaul block's 256-bit sample bus passes through from west to east in
exactly two ``clk`` cycles. Software sets the block up through an AHB-Lite
slave on the south edge. The block is a hard macro, closed flat on ASAP7's
seven-layer stack at 943 ps in the SS corner, and one set of hand-off views
serves all four instances.

Placement and outline
~~~~~~~~~~~~~~~~~~~~~

The die is 217.296 um wide and 345.6 um tall, and the core keeps a margin
of 2.16 um inside it on every side for the power ring. The floorplan sizes
the core from the area of the netlist (50% utilization, 1.6 tall to 1
wide), so a later netlist can change the die. Take the size from the LEF
that you receive.

Place every instance in R0, with north up. Each interface's edge is set by
its neighbour, so a mirrored instance would put the demapper and fronthaul
input on the east or the HARQ streams on the south. A rotated instance
cannot be used, because the west and east pins are on the horizontal layers
M4 and M6 and the north and south pins on the vertical layer M5. The bump
feed in `Power`_ was also measured in R0 only.

==============  ======================================================
Layer           Use in the block
==============  ======================================================
M1              cell pins and supply rails
M2              supply rails and signal routing
M3              signal routing
M4              signal routing, SRAM pins, west and east pins
M5              signal routing, power straps, north and south pins
M6              signal routing, power straps, fronthaul pins
M7              signal routing, power straps, VDD and VSS pins
M8, M9, V7, V8  nothing
==============  ======================================================

The abstract ``rdm.lef`` obstructs M1 to M7 over the whole outline, apart
from the pins, because ``make views`` writes it with every occupied layer
covered. The chip therefore routes no signal over the block. The product
has no M8 or M9, so no layer is left above it either, and chip nets must go
round the block or end at its pins. The chip's M6 and M7 power mesh meets
the block at its edges and through the bumps on its M7 straps.

===========================================  =====================  =========
Figure                                       Value                  Run
===========================================  =====================  =========
Die size                                     217.296 x 345.6 um     views-2
Die area (goal at most 75,500 um2)           75,097.5 um2           signoff-10
Signal pins in ``rdm.lef``                   1,311                  views-2
Layers obstructed in ``rdm.lef``             M1 to M7               views-2
Shapes on M8, M9, V7 or V8 in the GDS        none                   signoff-10
===========================================  =====================  =========

Pins by neighbour
-----------------

The pins stand on their edges in the order of the pin order files in
``flow/pins/``, which the floorplan reads. The tables below are generated
from the same files with the floorplan's placement arithmetic, for the die
above. Every pin is 0.3 um deep, 24 nm wide on M4 and M5 and 32 nm on M6,
and centred on a track of its layer. If the die changes, run ``make
pin-tables PIN_TABLE_DIE_UM="WIDTH HEIGHT"`` with the new size.

The fronthaul bus has the same bit order and the same heights on both
edges, on M6, so it leaves each instance where it entered and can run
straight on to the next neighbour. Bit ``n`` of ``fh_out_data`` is bit ``n`` of
``fh_in_data`` two ``clk`` edges earlier. ``make pin-tables`` stops when
the pin files break this, and ``scripts/check_floorplan.py``, which CI runs
on every globally placed database, fails when an ``fh_in`` pin does not lie
at the height and on the layer of its ``fh_out`` twin.

.. include:: pins.rst

Power
-----

The block has one supply net, VDD, and one ground net, VSS. Its grid has
these layers.

=====  ===============================================  ==================
Layer  Shapes                                           Direction
=====  ===============================================  ==================
M1     rails along the cell rows                        east to west
M2     rails over the M1 rails                          east to west
M5     straps 0.12 um wide, one every 2.7 um            north to south
M6     straps 0.544 um wide, one of each net every      east to west
       5.4 um, and the ring's north and south sides
M7     straps 0.544 um wide, one of each net every      north to south
       5.4 um, and the ring's west and east sides
=====  ===============================================  ==================

The VDD and VSS straps of M6 and M7 alternate 2.7 um apart and take just
under a quarter of each layer's tracks. The specification caps them at 25%.
The SRAMs get M5 straps of their own over their M4 rails. The M7 straps run
the full height of the die and reach the north and south edges, and the
ring's M7 sides run along the west and east edges, so the LEF has VDD and
VSS pins on M7 on every edge and along every M7 strap.

The feed that you must give
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fed only where the chip's mesh meets the strap ends, the block drops far
more than the specification's 3% per rail, because the middle rows draw
their current 108 um through M6. The chip must therefore feed it
through a lattice of flip-chip power bumps on the block's M7 straps.

- The lattice is square with a pitch of 36 um, centred on the die, six
  columns by ten rows.
- VDD and VSS alternate as on a checkerboard, with VDD at the south-west
  site, so each net has 30 bumps and two bumps of one net stand 50.9 um
  apart.
- Each site moves along x onto the nearest M7 strap of its net, at most
  2.7 um away.

``scripts/bump_lattice.py`` computes the points from the routed database,
and ``signoff/rdm.toml`` holds them under ``power.sources`` in um from the
die's south-west corner. Sign-off's IR check was run with exactly these
points, each taken as an ideal supply. The worst point of each net lies
at a descriptor table, near (99.5, 47.5) um for VDD and (99.5, 70.9) um for
VSS, so if your bumps fall elsewhere on the block, the drop must be
measured again. With this lattice both nets meet the 3% limit. Your own drop from the bumps to the supply adds to the block's, so
the chip's budget must leave room for the block's figure below.

==================================================  =========================  =========
Figure                                              Value                      Run
==================================================  =========================  =========
M6 and M7 strap share                               23.8% and 23.9%            signoff-10
M7 straps in ``rdm.lef``                            41 VDD, 42 VSS             views-2
Power on the workload, TT, 0.7 V (estimate)         111.4 mW                   signoff-10
Static drop with the 36 um lattice (estimate)       VDD 2.54% (17.8 mV),       signoff-10
                                                    VSS 2.68% (18.8 mV)
Static drop fed at the strap ends only, at          VDD 9.61% (67.25 mV),      ir-2
placement                                           VSS 9.26% (64.80 mV)
==================================================  =========================  =========

The edge-only drop was solved by the flow's own IR script on the placed
design with vectorless activity and 159.8 mW, not on the workload, so it is
a guide to how much the bumps carry rather than a sign-off figure. The SRAM
power rests on the kit's typical Liberty and the specification's assumed
3 mW for each soft bank and 1 mW for each descriptor table.

Clocks
------

=========  ==========  ========  ==========  ============================
Clock      Port        Period    Shift mode  Domain
=========  ==========  ========  ==========  ============================
``clk``    ``clk``     943 ps    10 ns       every core unit and the SRAMs
``hclk``   ``hclk``    2.5 ns    10 ns       AHB slave, fabric half of
                                             the crossing
=========  ==========  ========  ==========  ============================

The two clocks are asynchronous, and both ports are near the middle of the
south edge. ``hclk`` may stop while the bus is idle, but it must run while
``rst_n`` is low, as ``clk`` must. From the ``clk`` port, a port buffer,
the root and two levels of nodes take the clock to 128 taps, and each tap
drives clock gate clones and leaf buffers of up to 24 registers each (runs
cts-8 and signoff-5).
The nets from the port buffer to the taps are routed wide. Each SRAM is
clocked one stage ahead of the registers that launch into it.

The port budgets in `Timing`_ count from the mean clock arrival at the
block's registers. The fronthaul block's pipeline flops, and every other
neighbour's port registers, must therefore be clocked at that arrival for
the budgets to hold as stated. The specification asks for an insertion
delay of at most 350 ps, which the block does not yet meet.

===================================  ===================  =============  =============  =========
Figure                               SS                   TT             FF             Run
===================================  ===================  =============  =============  =========
``clk`` insertion delay              383.7 ps             not measured   not measured   signoff-10
``clk`` mean arrival                 333.5 ps             not measured   not measured   signoff-10
``clk`` earliest sink                276.2 ps             not measured   not measured   signoff-10
``clk`` mean arrival at the port     308.8 ps             258.2 ps       232.5 ps       signoff-10
registers
Port skew at the port registers,     48.8 ps              42.8 ps        40.0 ps        signoff-10
sign-off's bound 47.2 ps
Clock slew, bound 60 ps              not measured         82.7 ps        not measured   signoff-10
``hclk`` insertion delay             172.1 ps             not measured   not measured   signoff-10
``hclk`` mean arrival at the port    140.1 ps             105.7 ps       88.4 ps        signoff-10
registers
===================================  ===================  =============  =============  =========

The insertion delays, mean and earliest arrivals are from
``scripts/check_clock_tree.py`` on the extracted routed design at SS with
the 5% late derate, over 30,636 ``clk`` and 132 ``hclk`` sinks. The means
at the port registers and the port skew are sign-off's, over the 3,225
``clk`` and 114 ``hclk`` port registers in each corner. Sign-off measures
the clock slew at TT only. No run has measured
the insertion delay at TT or FF, so take those arrivals from the hand-off
netlist and SPEF.

Crossing between ``clk`` and ``hclk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only single bits cross, each through a two-flop synchronizer
(``rdm_sync``), and the data beside them is held stable while it is read.

=======================  ===========  ===================================================
Signal                   Direction    How it crosses
=======================  ===========  ===================================================
request level            to ``clk``   held on ``hclk`` from the start of a register
                                      access until the core answers
address, write data      to ``clk``   held on ``hclk`` with the request, read by the
                                      core only after the synchronized request
core state               to ``hclk``  two level bits (idle, busy, done), of which only
                                      one changes on each step into busy and done
read data and error      to ``hclk``  held on ``clk`` from done until the next access
interrupt causes         to ``hclk``  one toggle each, echoed back, with causes merged
                                      while a toggle is on its way
core reset               to ``hclk``  the synchronized core reset
fabric reset             to ``clk``   ``ahb_hresetn`` registered on ``hclk``
=======================  ===========  ===================================================

A register access to the core takes 5 to 10 wait states (a data phase of 6
to 11 ``hclk`` cycles). The constraints bound every crossing path by 943 ps
with ``set_max_delay -ignore_clock_latency`` and check no hold on it, and
they declare no clock groups.

Resets
------

Both resets are active low.

=================  ======  ================================================  ================
Reset              Clock   Synchronized by                                   Minimum length
=================  ======  ================================================  ================
``rst_n``          clk     two plain flip-flops on ``clk``                   16 ``clk`` cycles
                           (``rdm_reset_sync``)
``ahb_hresetn``    hclk    the system, which must release it synchronously   4 ``hclk`` cycles
                           to ``hclk``
=================  ======  ================================================  ================

No flip-flop sees ``rst_n`` directly. It is sampled on ``clk``, so the core
reset is asserted at the second ``clk`` edge after ``rst_n`` falls and
released at the second edge after it rises. Note that ``clk`` must
therefore run while ``rst_n`` is low, and ``hclk`` must run then too. With
``hclk`` stopped through a core reset, the fabric half of the crossing
misses the reset and takes the reset's drop of the interrupt toggles for
causes, so IRQ_STATUS can show a bit that no cause set. The fabric logic
uses ``ahb_hresetn`` as a synchronous reset, so ``hclk`` must run during it
too. The 16 cycles cover the synchronizer, the longest pipeline and the
crossing's round trip through the ``hclk`` synchronizers.

Core reset alone
  From the edge where the core reset is asserted until the edge where it is
  released, ``dmp_ready``, ``harq_ld_ready``, ``ldpc_valid``,
  ``turbo_valid`` and ``harq_sv_valid`` are low. Blocks in flight are lost,
  and the armed bits and block counts are cleared, while layouts,
  partitions and descriptor tables keep their contents. ``harq_ld_ready``
  is high again from the second ``clk`` edge after ``rst_n`` rises.
  ``dmp_ready`` stays low for the 256-cycle clear of the soft banks, and
  the demapper input and the HARQ load buffer then discard beats until one
  is marked first. The fronthaul pass-through has no reset and keeps
  running. On the AHB side, from two ``hclk`` edges after the core reset is
  asserted until two edges after it is released, every access to a core
  register gets ERROR, including one that was already waiting. A write
  that gets ERROR because of the core reset may have taken effect. ID,
  IRQ_STATUS and IRQ_ENABLE answer as usual. The reset raises no interrupt
  cause, and a cause that has not yet reached IRQ_STATUS is lost.

Fabric reset alone
  ``ahb_hreadyout`` is high, ``ahb_hresp`` low, ``ahb_hrdata`` zero and
  ``ahb_irq`` low, and IRQ_STATUS and IRQ_ENABLE are cleared. An interrupt
  cause that arrives during the reset is lost. A core access that was
  crossing completes in the core in full or not at all, and its answer is
  dropped. The next core access waits until the core has finished that one.
  A transfer in the first ``hclk`` cycle after the reset is taken. The core
  ports and their traffic carry on unchanged.

==========================================================  ======  =========
Figure                                                      Value   Run
==========================================================  ======  =========
Testbench runs ``core_reset`` (16 ``clk`` cycles),          pass    synth-8
``fabric_reset`` (4 ``hclk`` cycles) and ``both_resets``
==========================================================  ======  =========

Test
----

The scan ports are ``scan_en``, ``scan_in[45:0]`` and ``scan_out[45:0]``,
all on the south edge. Chains 0 to 44 are on ``clk``, and chain 45 holds
every flip-flop on ``hclk``. Placement stitches the chains, at most
``SCAN_CHAIN_LIMIT`` (700) flip-flops each, by cutting the ``clk``
flip-flops into 45 regions of equal count. Each chain has a buffer at its
``scan_in`` and ``scan_out`` pins. Every scan flip-flop (``SDFH`` or
``SDFL``) has only an inverted output, so a chain of odd length inverts.
The synchronizer flip-flops are in the chains, and no chain ends on a
synchronizer's first stage.

The chain lengths belong to the database. The stitching stage writes them
to ``build/flow/scan_chains.txt`` and, after the clock tree has reordered
the chains, to ``build/flow/scan_chains_cts.txt``, which the scan shift
simulation reads. Take them from the build of the database that you
receive. In the build of release 1.0 (run signoff-3), 46 chains hold
132 to 669 flip-flops, 30,228 in all.

In shift, both clocks run at 10 ns (100 MHz) and the constraints hold
``scan_en`` at 1, which also opens every gated clock. Every port then has a
budget of 3 ns in and out against its clock. In function, ``scan_en`` must be held at 0. It drives about 30,000 loads and
has no budget that fits 943 ps, so change it only while both clocks run at
the shift period. Only the function and shift modes are signed off, and no
capture mode at speed is constrained.

===================================================  =========================  =========
Figure                                               Value                      Run
===================================================  =========================  =========
Scan shift simulation of the final netlist           46 chains pass             signoff-10
Shift setup at SS                                    -3.6 ps on 1               signoff-10
                                                     endpoint
Shift hold at FF                                     -4.7 ps on 1               signoff-10
                                                     endpoint
===================================================  =========================  =========

Timing
------

``flow/rdm.sdc`` holds the constraints of both modes, and sign-off applies
them as ``signoff/rdm.toml`` configures. The budgets below are the delay
outside the block, from 0 ps up to the figure, counted from the block's
mean clock arrival. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output sees 4 fF. Uncertainty is 28 ps for setup and 8 ps for hold,
and derates are 5% early and late on cells and nets. ``rst_n`` is bounded by
one ``clk`` period (943 ps) into the reset synchronizer, without hold.
``signoff/rdm.limits.toml`` states the same budgets, and sign-off holds the
constraints to them.

====================  =======================  ==========  =========  =======
Interface             Ports                    Edge        Clock      Budget
====================  =======================  ==========  =========  =======
demapper              ``dmp_*``                west        ``clk``    380 ps
fronthaul             ``fh_*``                 west, east  ``clk``    470 ps
decoders              ``ldpc_*``, ``turbo_*``  east        ``clk``    425 ps
HARQ                  ``harq_*``               north       ``clk``    470 ps
AHB-Lite              ``ahb_*``                south       ``hclk``   1,375 ps
scan, chains 0 to 44  ``scan_*``               south       ``clk``    470 ps
scan, chain 45        ``scan_in[45]``,         south       ``hclk``   470 ps
                      ``scan_out[45]``
every port in shift   all                      all         either     3,000 ps
====================  =======================  ==========  =========  =======

``harq_ld_ready`` is driven from a flip-flop gated only by the core reset
(run synth-8), and it meets its output budget at SS with 19.9 ps to spare
(run signoff-3).

Sign-off times both modes at SS, TT and FF on parasitics extracted from the
layout. The figures below are those of the latest layout, run signoff-10,
which was built through the timing ECO from the present RTL. Each miss
stands with its figure in ``signoff/pending``.

===================================  ===================================  =========
Figure                               Value                                Run
===================================  ===================================  =========
Setup, func, SS                      -87.9 ps on 371 endpoints            signoff-10
Output setup, func, SS               -11.6 ps on 1 of 723 outputs         signoff-10
Setup, func, TT and FF               +53.9 and +103.4 ps                  signoff-10
Hold, func, SS, TT and FF            +22.6, +7.9 and -4.7 ps              signoff-10
Output hold, func, FF                +40.9 ps                             signoff-10
Sign-off verdict                     OPEN                                 signoff-10
===================================  ===================================  =========

SRAM figures
~~~~~~~~~~~~

The kit's Liberty of the fakeram SRAMs is typical only (TT, 0.7 V,
25 C) and gives 218 ps from clock to output and 50 ps of setup at every
corner. The constraints derate it by 10% either way. Every slack on a path
into or out of an SRAM, and the SRAM power in `Power`_, is therefore an
estimate.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of the final database into
``build/flow/views/``: the abstract ``rdm.lef``, Liberty models
``rdm_SS.lib``, ``rdm_TT.lib`` and ``rdm_FF.lib`` of mode ``func``, the
netlist ``rdm.v`` and ``rdm_pg.v`` with supply pins, one SPEF for each
corner, and an SDC for each mode and corner. ``make check-views`` reads
each view back and compares it with the database. ``make gds`` writes
``build/flow/final.gds``, in which the fakeram macros stay empty cells,
since the kit has no GDS of them. Each corner has its own
SDC, because the register nearest the mean clock arrival, from which the
budgets count, differs between corners.

The Liberty models are optimistic at every port. They leave out the
derates and give each output a single clock-to-output table, which then
serves the earliest arrival as well. Use them to plan the chip, and for
sign-off time the chip flat on ``rdm.v`` with the SPEF and SDC of each
corner.

=====================================================  ===================  =========
Model against the netlist at SS                        Difference           Run
=====================================================  ===================  =========
Input setup and hold                                   13 to 34 ps smaller  views-2
Latest clock-to-output                                 7 to 36 ps earlier   views-2
Earliest clock-to-output                               up to 320 ps later   views-2
=====================================================  ===================  =========

The views of views-2 belong to release 1.0, whose sign-off (run signoff-3)
fails, so they are not signed-off views.
