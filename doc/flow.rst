Kilauea-RDM physical flow
=========================

Design
------

The flow takes ``rdm`` from the RTL in ``rtl/`` to a placed database on
ASAP7 with seven metal layers. It is a sequence of make targets, each an
OpenROAD or Yosys script under ``flow/``, and each stage saves its result
under ``build/flow/``. A stage reruns when the content of one of its inputs
changes (scripts, RTL, pin files, settings or the previous stage), not when
a date changes. Every stage writes its log to ``build/flow/logs/`` and adds
its run time to ``build/flow/stage_times.txt``.

All settings are in ``flow/settings.mk``, grouped by stage. The constraints
are in ``flow/rdm.sdc`` and the pin orders in ``flow/pins/``.

Stages
------

==================  =====================  ==========================================
Target              Script                 Result in build/flow/
==================  =====================  ==========================================
``make kit``        ``flow/kit.py``        ``kit/`` (LEF, Liberty, layer map)
``make synth``      ``flow/synth.tcl``     ``synth.v``, ``synth_cells.txt``
``make scan``       ``flow/scan_swap.py``  ``scan.odb``, ``scan.v``
``make floorplan``  ``flow/floorplan.py``  ``floorplan.odb``
``make pdn``        ``flow/pdn.tcl``       ``pdn.odb``, ``pdn_share.txt``
``make place``      ``flow/place.tcl``     ``placed.odb``, ``place_timing.txt``,
                                           ``placed.png``
``make ir``         ``flow/ir.tcl``        ``ir.txt``, ``ir_VDD.csv``, ``ir_VSS.csv``
==================  =====================  ==========================================

``make flow`` runs every stage and the floorplan check. ``make help`` lists
the targets. ``make clean-flow`` removes ``build/flow/``, and the flow works
from an empty ``build/`` folder.

Technology set-up
~~~~~~~~~~~~~~~~~

The product has no M8, M9, V7 or V8. ``flow/kit.py`` copies the technology
LEF, the cell LEFs of the L, R and SL flavours, the two fakeram LEFs, the
Liberty files of SS, TT and FF, the KLayout layer map and the wire
resistance settings into ``build/flow/kit/``. It removes those four layers
with every via, via rule, pin and obstruction shape that uses them, and
changes nothing else. It then checks that no file names them. You can run
the check alone on any folder with ``python3 flow/kit.py --check FOLDER``.

Synthesis
~~~~~~~~~

Yosys reads the RTL with ``read_slang``, ``rtl/rdm_pkg.sv`` first, and the
SRAMs as black boxes from their Liberty. It flattens the design, maps at SS
for the 943 ps period without the kit's adder map and with ABC's speed
script, and prefers LVT, then RVT and SLVT. Flops without a scan twin, the
latches and the kit's clock gates are kept out of mapping, so every flop is
a ``DFFHQNx1`` or ``DFFLQNx1`` and the only clock gates are the ones that
``rdm_clock_gate`` instantiates. Flops are named after their register with
a ``_reg`` suffix. ``synth_cells.txt`` counts cells by kind and Vt, and the
stage fails when SLVT is over 35% of cells.

Scan swap
~~~~~~~~~

``flow/scan_swap.py`` replaces each ``DFFHQN`` by the ``SDFH`` of the same
drive and Vt, keeping its name and nets, and ties SE to ``scan_en``. ``SDFH``
has only QN, so the chains will invert. Until the chains are stitched after
placement, each flop's SI takes its own QN. That keeps the netlist legal and
adds no long net that would pull placement. The synchronizer flops are
swapped like the others.

Floorplan
~~~~~~~~~

``flow/floorplan.py`` sizes the core from the synthesized area of cells and
macros at 50% utilization and 1.6 tall to 1 wide. It finds the SRAMs by
master name. The soft banks stand in four columns of three, A and C
mirrored with pins east, B and D with pins west, and the two descriptor
tables stand at the south end of the spine. The free width is shared among
the west strip, the two channels and the east strip in the proportions of
the floorplan table of the specification. Every macro gets a placement
blockage 1 um wider than itself, rows are cut around the macros, and
``TAPCELL_ASAP7_75t_R`` is placed every 25 um with a tap at the end of every
row segment. The stage stops if a macro leaves the core or overlaps
another.

Pins come from ``flow/pins/west.txt``, ``east.txt``, ``north.txt`` and
``south.txt``. A ``group`` line gives the layer and the share of the edge
that the following pins spread over, and ``name[low:high]`` stands for the
bits of a bus in that order. The fronthaul bus is on M6 at the same heights
on both edges, the other west and east pins on M4, and the north and south
pins on M5. The stage stops if a port is missing from the files or a file
names no port.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds M1 and M2 rails, M5 straps every 2.7 um, and M6
and M7 straps of 0.544 um every 5.4 um, which take about 24% of the tracks
of each layer (``pdn_share.txt``). A ring in the core margin joins the M6
strap ends. The M7 straps reach the north and south edges and the ring's M7
sides run along the west and east edges, so the block has M7 supply pins on
every edge. The SRAMs get M5 straps over their M4 rails. V6 cuts are set
78 nm apart, because pdngen's default array breaks the deck's V6 spacing.
The stage fails on a supply pin without a net or a failed
``check_power_grid``.

Placement
~~~~~~~~~

``flow/place.tcl`` reads the SS views and ``flow/rdm.sdc`` in the flow's own
mode (``FLOW_SDC_MODE=flow``), which equals ``func`` through placement.
``scan_en`` is held at 0 there, because its 30,000 loads fit no 943 ps
budget. Its paths are timed in ``shift``. Clock wires are estimated on M5. The
stage fails if ``check_setup`` finds an unconstrained endpoint, an unclocked
register or a loop. It then runs timing-driven global placement,
``repair_design``, detailed placement, ``repair_timing`` and detailed
placement again on 8 threads, and reports setup
slack at SS, ``check_placement`` and utilization. The make rule fails when
the log shows a constraint that matched nothing.

IR drop
~~~~~~~

``flow/ir.tcl`` reads the TT views, gives each soft bank 3 mW and each
descriptor table 1 mW, and solves VDD and VSS at 0.7 V. The solver would
feed a net over every block pin, and the M7 straps are pins over their
whole length, so the script redraws them as wires and marks only the feed
points as pins: the strap ends on the north and south edges, and the points
where the M6 straps meet the ring's M7 sides on the west and east edges.
``ir.txt`` gives the worst drop of each net in percent of 0.7 V, and the
stage fails above 3%.

Constraints
-----------

``flow/rdm.sdc`` serves both sign-off modes and the flow. It reads
``SIGNOFF_MODE`` (``func`` or ``shift``), else ``FLOW_SDC_MODE``. Times are in
ps and loads in fF.

=====  =========  =========  ==================================
Mode   ``clk``    ``hclk``   ``scan_en``
=====  =========  =========  ==================================
func   943 ps     2,500 ps   held 0
shift  10,000 ps  10,000 ps  held 1, every port budget 3,000 ps
flow   943 ps     2,500 ps   held 0, as in func
=====  =========  =========  ==================================

Port budgets count from the mean clock arrival (``at_mean_arrival``), from
0 ps up to the budget of each interface. The AHB ports and the last scan
chain's ports count against ``hclk``. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output sees 4 fF. Uncertainty is 28 ps for
setup and 8 ps for hold, and derates are 5% early and late on cells and
nets and 10% on the SRAMs, whose Liberty is typical only.

Crossings between ``clk`` and ``hclk`` and the path from ``rst_n`` are bounded
by ``set_max_delay`` of 943 ps with ``-ignore_clock_latency``, and their hold
is not checked. There are no clock groups.

Continuous integration
----------------------

``make ci-flow`` runs set-up, synthesis, scan swap, floorplan, power grid
and placement with the checks above, then ``scripts/check_floorplan.py``.
That script holds the placed database and the settings to the targets
below and fails on any miss.

===================================  ================================
Target                               Checked on
===================================  ================================
utilization 50% +/- 5 points         ``floorplan.odb``
core aspect 1.6 +/- 5%               ``placed.odb``
keep-out around every macro          placement blockages
macro orientations and column order  soft banks and descriptor tables
pins on the sides and layers listed  ``flow/pins/*.txt``
no pin above M7, no M8, M9, V7, V8   pins and technology
routing layers M2 to M7              ``flow/settings.mk``
chains of at most 700 flops          scan ports, once stitched
===================================  ================================

``make early`` runs ``signoff run signoff/rdm.toml --early`` on the placed
database. Chain stitching, clock tree synthesis and routing are later
stages and are not part of this flow yet.
