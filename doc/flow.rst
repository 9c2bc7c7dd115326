Kilauea-RDM physical flow
=========================

Design
------

The flow takes ``rdm`` from the RTL in ``rtl/`` to a routed database and
GDS on ASAP7 with seven metal layers. It is a sequence of make targets, each an
OpenROAD or Yosys script under ``flow/``, and each stage saves its result
under ``build/flow/``. A stage reruns when the content of one of its inputs
changes (scripts, RTL, pin files, settings or the previous stage), not when
a date changes. Every stage writes its log to ``build/flow/logs/`` and adds
its run time to ``build/flow/stage_times.txt``.

All settings are in ``flow/settings.mk``, grouped by stage. The constraints
are in ``flow/rdm.sdc`` and the pin orders in ``flow/pins/``.

Stages
------

======================  ============================  ===============================================================
Target                  Script                        Result in build/flow/
======================  ============================  ===============================================================
``make kit``            ``flow/kit.py``               ``kit/`` (LEF, Liberty, layer map)
``make synth``          ``flow/synth.tcl``            ``synth.v``, ``synth_cells.txt``
``make scan``           ``flow/scan_swap.py``         ``scan.odb``, ``scan.v``
``make floorplan``      ``flow/floorplan.py``         ``floorplan.odb``
``make pdn``            ``flow/pdn.tcl``              ``pdn.odb``, ``pdn_share.txt``
``make global-place``   ``flow/global_place.tcl``     ``global_placed.odb``
``make place``          ``flow/place.tcl``            ``placed.odb``
``make ir``             ``flow/ir.tcl``               ``ir.txt``
``make stitch``         ``flow/scan_stitch.py``       ``stitched.odb``, ``scan_chains.txt``
``make cts``            ``flow/cts.tcl``              ``cts.odb``, ``scan_chains_cts.txt``
``make grt``            ``flow/grt.tcl``              ``grt.odb``, ``grt_congestion.rpt``
``make route``          ``flow/route.tcl``            ``routed.odb``
``make eco``            ``flow/extract.tcl``,         ``routed.spef``, ``eco.odb``, ``final.odb``, ``final.def``,
                        ``flow/eco.tcl``,             ``final.v``
                        ``flow/eco_route.tcl``
``make gds``            ``def2stream.py``             ``final.gds``
``make views``          ``flow/views*.tcl``           ``views/`` (LEF, Liberty, SPEF, netlists, SDC)
======================  ============================  ===============================================================

``make flow`` runs the stages through placement and IR drop with the floorplan
check, and ``make signoff`` runs them all. ``make help`` lists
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

Every register of the RTL keeps its own flop, name and encoding. The script
runs Yosys's generic passes one by one with ``-keepdc`` and without ``fsm``,
because the ``synth`` command would drop flops that hold a constant once
loaded (bits 0 to 3 of ``last_circulant``), merge flops with equal inputs
(bit 7 of each formatter's ``tag`` with its ``parity``) and recode six state
machines one-hot. Those registers would then have no partner of their name,
and sign-off's rtl check would leave much of the design behind them to
random cycles. With every register kept, the check proves the whole design
and needs no ``[[retimed]]`` entry. The kept flops and the binary state
encodings together add four flops (run equiv-1).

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

``flow/floorplan.py`` sizes the core from the area of the scan netlist's
cells and macros at 50% utilization and 1.6 tall to 1 wide. The scan flops
are larger than synthesis's plain ones, so they are counted. It finds the SRAMs by
master name. The soft banks stand in four columns of three, A and C
mirrored with pins east, B and D with pins west, and the two descriptor
tables stand at the south end of the spine. The free width is shared among
the west strip, the two channels and the east strip in the proportions of
the floorplan table of the specification. Every macro gets a placement
blockage 1 um wider than itself at its ends and 4 um wider at its sides,
where a strip of ``PIN_KEEPOUT_UM`` (3 um) stays clear of cells. Each SRAM
net turns north or south on a vertical layer right at its pin edge. Rows
are cut with the same widths, so that no end cap stands in a blockage, and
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
every edge. The SRAMs get M5 straps over their M4 rails, in a grid whose
halo of 0.5 um lets the core's M5 straps reach the rails next to each
bank. With a halo of 1.0 um the first rail above a bank had no stack for
21.6 um and took signoff-3's worst VSS drop (run ir-4). V6 cuts are set
78 nm apart, because pdngen's default array breaks the deck's V6 spacing.
The stage fails on a supply pin without a net or a failed
``check_power_grid``.

Placement
~~~~~~~~~

Placement runs in two stages. ``flow/global_place.tcl`` reads the SS
views and ``flow/rdm.sdc`` in the flow's own
mode (``FLOW_SDC_MODE=flow``), which equals ``func`` except that ``scan_en``
is left free with its shift-mode bound, because its 30,000 loads fit no
943 ps budget. Clock wires are estimated on M5. The
stage fails if ``check_setup`` finds an unconstrained endpoint, an unclocked
register or a loop. It then runs global placement driven by timing and by
routing congestion and writes ``global_placed.odb``. A blockage of partial
density over the core tables' register-read corner, the box
``SPARSE_BOX_UM`` (x 30 to 60 um, y 0 to 40 um) at most
``SPARSE_BOX_DENSITY`` (65%) full, thins the multiplexer that held most of
the routing markers of every full run. It took that box from 11.9 to 7.5
signal pins a square micrometre (run place-7), and the stage removes it
once the cells are placed. ``flow/place.tcl``
reads that database with the same views and constraints and runs
``repair_design``, detailed placement, ``repair_timing`` and detailed
placement again on 8 threads, and reports setup
slack at SS, ``check_placement`` and utilization. The make rule fails when
the log shows a constraint that matched nothing.

Legalization keeps ``DETAIL_PAD_SITES`` (1) free sites beside every cell,
which the one site of padding in global placement already budgets for,
and more beside the pin-dense cells where signal pins crowd. These are the
masters of ``PIN_DENSE_MASTERS`` with five or more signal pins at 0.6 or
more a site, such as ``OA33x2``. ``flow/padding.tcl`` counts the signal
pins in bins of ``PIN_DENSE_BIN_UM`` (10 um) and pads the pin-dense cells
of each bin with more than ``PIN_DENSE_LIMIT`` (12) pins a square
micrometre by ``PIN_DENSE_PAD_SITES`` (2) sites on each side. Placement,
the tree and global route all legalize with it, and the ECO pads its new
cells by the sites that every cell gets. The cells take 37% of the core
outside the macros, so the padding costs little room. Padding all 9,058
pin-dense cells by one site, with none beside other cells, took the
router's violations from 444 to 306 and the LVS shorts from 40 to 31
(run route-5).

IR drop
~~~~~~~

``flow/ir.tcl`` connects the supply pins of the buffers that placement
repair added, which have no supply net before the route stage, reads the
TT views, gives each soft bank 3 mW and each descriptor table 1 mW, and
solves VDD and VSS at 0.7 V. The solver would
feed a net over every block pin, and the M7 straps are pins over their
whole length, so the script redraws them as wires and marks only the feed
points as pins: the strap ends on the north and south edges, and the points
where the M6 straps meet the ring's M7 sides on the west and east edges.
``ir.txt`` gives the worst drop of each net in percent of 0.7 V. The
edge feed drops about 9.6% (run ir-2), and the chip feeds the block through
bumps on its M7 straps instead, which sign-off's ir check measures with
the points of ``power.sources``. The stage is therefore a design aid and
reports the drop against 3% without stopping.

Scan stitching
~~~~~~~~~~~~~~

``flow/scan_stitch.py`` stitches the chains on the placed database. It
traces each scan flop's clock back to its port, puts the 132 ``hclk`` flops
on the last chain and cuts the ``clk`` flops into a grid of 5 columns by 9
regions of equal count, one chain each, ordered row by row in alternating
directions. A synchronizer's first stage never ends a chain. Each chain
gets a buffer at its ``scan_in`` and ``scan_out`` pins, and the order is
written to ``scan_chains.txt`` for the shift simulation.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` reads the SS and FF views as two corners. It buffers the
ports, repairs the stitched design's long wires, and takes the SRAM clock
pins off the clock net. ``flow/clock_tree.tcl`` then builds the tree of
``clk`` itself, so that every register sits at the same depth:

1. It removes any buffers that placement put on the clock nets.
2. It cuts the registers of each clock gate into local groups of at most
   ``CLOCK_LEAF_SIZE`` (24) registers and ``CLOCK_LEAF_SPAN_UM`` (30 um) of
   width plus height, and gives each group a clone of the gate, upsized to
   ``CLOCK_GATE_CELL``, at the group's centre. A clone takes the gate's
   clock, enable and test enable.
3. It cuts the free registers into groups alike and drives each from a
   leaf buffer, ``CLOCK_LEAF_BUFFER``, whose delay matches the clone's.
4. It hangs these drivers on a tree of ``BUFx24`` nodes. Each level has
   the fanout that ``CLOCK_TREE_FANOUTS`` gives it (4, 4 and 8 from the
   root down). A node splits its drivers into that many groups of equal
   count, halving them across the longer side each time, and stands at
   their centre, so that each of the 128 taps carries about 22 drivers. A
   buffer at the ``clk`` port drives the root without repeaters.

The nets from the port buffer down to the last nodes above the taps
(``CLOCK_TRUNK_LEVELS`` 3) form the trunk, 22 nets in all. They are
routed wide on M5 to M7 under the non-default rule ``clock_trunk``, with
the widths of ``CLOCK_TRUNK_WIDTH`` and the spacings of
``CLOCK_TRUNK_SPACING``. On M4 a wide wire cannot pass the via stacks that
tie the rails to each pair of M5 straps. In run signoff-7 a trunk net ran
69 um on M4 and dropped to M2 under every strap pair, 2.7 um apart, and
reached its far tap 96.8 ps after its driver at 290 ps of slew, where the
other trunk nets took 9 to 34 ps. The trunk therefore keeps the default
rule on M4, and its detailed route follows guides from a global route of
the trunk alone on M5 to M7 (``TRUNK_MIN_LAYER``), so that its horizontal
runs lie on M6 between the straps. Global route can keep only all of the
clock's upper nets off M4, taps included, and then the signals detoured
and setup on the first global route fell from -98.0 to -261.5 ps (run
grt-10). The global route stage and the ECO both take the trunk's guides
this way (``flow/trunk_guides.tcl``). The first two trunk nets, from the
port buffer to the root and from the root to the first level, carry 77 ps
of wire delay, and run route-7 estimates 21.7 ps on the latest sink from
the next width of each table on them. Global route stopped with
GRT-0229 on each wider mix of widths tried on them, so they keep the
trunk's widths. The kit allows on each layer only the widths of
its width table, 0.024, 0.12 and 0.216 um and up on M4 and M5 and 0.032,
0.16 and 0.288 um and up on M6 and M7, so the trunk takes the second
width of each table, 0.12 and 0.16 um. A rule of double width broke the
tables and gave 1,431 router markers and six DRC rules (run signoff-5).
The rule is assigned at the end of the stage, after the repairs, so the
stage's own estimates time the trunk on the M5 model and are slower than
the routed trunk. With a trunk of double width the latest sink reached
395.2 ps at SS extracted, against 476.2 ps for the release's tree of 64
taps (runs signoff-5 and signoff-3). The 128 taps' own nets keep the
default rule. Wide, they ran into the crowded corners to reach their
drivers, took tracks there and gave 177 ``Rect Only`` markers on M4 where
the wide wire met the pins' vias (run route-6). On default wires, though,
the taps' arrivals spread, and the extracted insertion delay rose to
429.6 ps with 150.1 ps of skew over the sinks, and the port skew to
81.7 ps (run signoff-6). The taps' nets therefore take a rule of their
own, ``clock_tap``, with the trunk's widths on M5 to M7
(``CLOCK_TAP_WIDTH`` and ``CLOCK_TAP_SPACING``) and the default width on
M4, where the markers were.

The tree builder then builds only the tree of ``hclk``. It no longer
repairs the long clock wires, since that put repeaters on the trunk. Each SRAM hangs on a clock buffer of its own, driven from
the node one level above its nearest tap, so that its clock comes one stage
ahead of the registers that launch into it. An SRAM input needs 50 ps of
hold, and the grant path into the SRAM has the slack to pay for the earlier
clock. The buffer keeps the SRAM's pin and wire off the nets that the
registers share (run cts-5). The tree's nodes are then fixed in place.

With the tree builder's own tree, or its tree below a fixed grid of taps,
gated registers came up to 300 ps after the free ones, since each gate
drove a tree of its own over all its registers, some of them spread over
the die (runs signoff-1 and cts-6).

The stage reads the constraints again with ``::clock_tree_built`` set so
that port budgets count from the built tree's mean arrival, and repairs
setup and then hold at both corners with a 5 ps margin. In the flow mode
``scan_en`` keeps its shift budget (``set_max_delay`` 7 ns), so the chains'
shift paths get hold repair.

Once the tree is timed, each scan chain is reordered by clock leaf within
its own flops and ports: the flops of one leaf stay together in their
stitching order, and the leaves follow each other by their latest arrival,
latest first. As in stitching, a synchronizer's first stage never ends a
chain: the chain's last other flop moves to its end instead. The new order
is written to ``scan_chains_cts.txt``. A shift
path then never steps from an early-clocked flop to a late-clocked one, and
most shift paths join two flops of one leaf, which share their whole clock
path and so carry no derate between branches. The reordered chains are
repaired for long wires before timing repair.

Routing
~~~~~~~

``flow/grt.tcl`` routes globally on M2 to M7, clocks from M4, with the layer
adjustments of ``ROUTE_ADJUSTMENTS``. M2 and M4 hold back less than M3,
since the band under the south row of banks runs short of horizontal tracks.
Holding back half of M2 and a quarter of M4 there, the first route cleared
its overflow only after 34 rip-up iterations, and its detours cost up to 1.5
ns on the register-read crossing (run grt-12). It writes the global-route
parasitics of each corner as SPEF and reads them back, repairs design rules
and setup, then repairs hold at SS, TT and FF with a margin of
``GRT_HOLD_MARGIN_PS`` (10 ps), legalizes and routes every net globally
again. The repairs estimate from placement only the nets that they change.
With parasitics taken from the global route itself, each repair reroutes the
nets it touches on the congested grid: hold repair made no progress in
twenty minutes (run grt-8), and design repair ran 147 minutes without
finishing, where the read-back parasitics took one minute (run grt-11). The
first route reaches no overflow only after some rip-up iterations, and an
incremental route of the hold buffers alone stopped with 106 edges one or
two tracks over capacity (run signoff-7). The global route makes the tree's
long node nets slower than their placement estimate, so hold repaired after
the tree alone came back at -79 ps here. The second route lays some repaired
nets out anew and slows them, so the stage then reads the second route's
parasitics back and swaps cells on slow paths to faster thresholds. A swap
keeps each cell's footprint and pins, so every guide stays valid and no net
is routed again (run grt-13). The make rule fails on any overflow in the
final congestion report. ``flow/route.tcl`` runs ten passes of the detailed
router (``ROUTE_ITERATIONS`` 9), fills the rows with decap and filler cells,
checks antennas (the kit states no antenna rules), and writes ``routed.odb``
before any extraction, since extraction drops the router's patches from the
database. The fill comes after routing, as in the platform's own flow,
because the decap cells carry M1 shapes that crowd their neighbours' pin
access.

The run-time kit keeps V9 and the pad layer above M7 once M8 and M9 are
removed, and V9 is left without a via. Track assignment then crashes on
the M7 straps. ``flow/route.tcl`` therefore gives V9 a default via over M7
before it routes. Signals stop at M7, so the router never places it.

Timing ECO
~~~~~~~~~~

``make eco`` first extracts ``routed.odb`` into ``routed.spef`` with
``flow/extract.tcl`` in a session of its own. ``flow/eco.tcl`` then reads
the routed database with that SPEF at both corners. It removes the fill,
locks every placed cell, and repairs slew and capacitance, setup with a
margin of ``ECO_SETUP_MARGIN_PS`` (20 ps), and then hold with a margin of
``ECO_HOLD_MARGIN_PS`` (5 ps). Every net is first estimated from
placement and then given its extracted parasitics, so that a net which
the repairs create or change is timed on its estimate. Without the
estimate such a net had no wire at all: a buffer that split a long
test-enable net passed the ECO and came out at 508 ps of slew, and the
ECO read setup 25.6 ps better than sign-off did (run signoff-6). Hold
comes last, since setup repair also speeds up short paths. In the
opposite order it took the load off a scan flop's output and left hold
36.8 ps short at FF. Design repair here and at global route aims
``SLEW_MARGIN_PCT`` (20%) under the slew limit, since nets that global
route's repair had left at 320 ps came out at up to 373 ps once routed.
Legalization moves only the new cells and those that the repair resized.
The stage then routes every net globally again, as global route does
after its hold repair, and the make rule fails on any overflow. It takes
the wires off every signal net and writes ``eco.odb``. ``flow/eco_route.tcl`` routes that database in detail
from its guides, with the route stage's passes and threads, fills the rows
and writes ``final.odb``, ``final.def`` and ``final.v``.

A detailed route on top of the old wires, with only the changed nets
taken off, stopped in its first pass with DRT-1231 at a pin of a cell that
the repair had not touched (runs route-3 and eco-1). Three attempts in a
row, each with the nets of the last attempt's pin taken off as well,
stopped at a new pin each time (run signoff-6). The second detailed route
therefore costs about as much time as the route stage.

With ``ECO_ROUNDS`` at 0 the stage writes the routed database as it is,
and sign-off follows the route stage directly.

GDS and views
~~~~~~~~~~~~~

``make gds`` writes a KLayout technology file with the run-time LEFs and
the kit's layer map without the four removed layers, and streams
``final.def`` with the cell GDS of the L, R and SL flavours through
OpenROAD-flow-scripts' ``def2stream.py``. The fakeram macros have no GDS in
the kit and stay empty cells.

``make views`` writes the hand-off views of ``final.odb`` into ``views/``.
It empties the folder first, and it reruns when ``flow/views*.tcl``, the
constraints or the database change.

=============================  ==============================================================
File                           Contents
=============================  ==============================================================
``rdm.lef``                    abstract: size, signal pins on their edges and layers, VDD and
                               VSS pins on every M7 strap, obstructions on M1 to M7
``rdm_SS.lib``, TT and FF      Liberty timing model of mode ``func`` at each corner
``rdm.v``                      final netlist
``rdm_pg.v``                   final netlist with the supply pins of every cell, for LVS at
                               the chip level
``rdm_SS.spef``, TT and FF     parasitics at each corner, links to ``rdm.spef``
``rdm_func_SS.sdc`` and so on  constraints of ``func`` and ``shift`` at each corner
=============================  ==============================================================

The SPEF comes from the same extraction as sign-off's: OpenRCX with the
platform's ``rcx_patterns.rules`` at model index 0, and the kit's via
resistances from ``setRC.tcl``, which the flow's stages store in the
database. The script stops if a via layer has no resistance. The rules hold
a single corner, so sign-off times SS, TT and FF on the same parasitics, and
the three corner files are hard links to one extraction.

Each Liberty model and each SDC is written in an OpenROAD session of its
own, which reads one corner's Liberty and the SPEF before the constraints,
as sign-off does. With several corners loaded, the fast model would take
the slow clock-to-output. The models are written from ``flow/rdm.sdc`` in
mode ``func`` with ``VIEW_CORNER`` set, so the constraints leave the input
drivers out, which a timing model would count into every arc. Each output
takes its load as a table axis, so the constraints' 4 fF does not enter the
model either. ``write_timing_model`` lists VDD and VSS as signal inputs, and
the script rewrites them as supply pins with the corner's voltage.

Each SDC is ``flow/rdm.sdc`` in one mode, resolved by ``write_sdc`` with its
drivers and loads, in ps and fF. The port budgets take their reference pin
from the register nearest the mean clock arrival, and that register
differs between corners (in ``func``, SS picks another register than TT and
FF), so each corner has a file of its own. The files equal the constraints
that sign-off reports for each mode and corner.

The kit's ICG cells give their falling clock arc a condition on ENA and SE.
Where case analysis holds SE at 1, as ``scan_en`` does in ``shift``, OpenSTA
then passes no rising edge through the gate and leaves its registers
untimed, while sign-off times them. The view sessions therefore read copies
of the kit's SEQ Liberty without that condition, which
``flow/views_kit.tcl`` writes to ``views_kit/``. Without them the
``shift`` files took another reference pin for ``clk``.

The timing model has two limits that you must allow for at the top. It
leaves the derates of the constraints out, and it gives each output a single
clock-to-output table, which then serves the earliest arrival as well as
the latest. Against the netlist at SS, its setup and hold at the inputs are
14 to 35 ps smaller, its latest clock-to-output is 7 to 47 ps earlier, and
its earliest clock-to-output is up to 305 ps later (run views-1). The model
therefore hides hold misses at the top. Use it to plan the top, and time
the top flat on ``rdm.v`` and the SPEF for sign-off.

Full sign-off
~~~~~~~~~~~~~

``make signoff`` runs every stage above, the own checks below, the scan
shift simulation, the four-state reset check and ``signoff run
signoff/rdm.toml`` into ``build/signoff/full``. It runs every check and
fails at the end if any failed.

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
flow   943 ps     2,500 ps   free, bounded at 7,000 ps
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
and global placement with the settings of the full flow, then
``scripts/check_floorplan.py`` on ``global_placed.odb``. That script holds
the globally placed database and the settings to the targets
below and fails on any miss.

===================================  ================================
Target                               Checked on
===================================  ================================
utilization 50% +/- 5 points         ``floorplan.odb``
core aspect 1.6 +/- 5%               ``global_placed.odb``
keep-out around every macro          placement blockages
macro orientations and column order  soft banks and descriptor tables
pins on the sides and layers listed  ``flow/pins/*.txt``
fronthaul bits facing across         pins of ``global_placed.odb``
no pin above M7, no M8, M9, V7, V8   pins and technology
routing layers M2 to M7              ``flow/settings.mk``
scan flops fit the chains            scan flops and ``scan_in`` ports
chains of at most 700 flops          ``stitched.odb``, in ``make signoff``
===================================  ================================

The chains are stitched after placement, so the globally placed database
of CI holds none. There the script judges only that the scan flops fit the
chains at 700 flops each, and says that chain lengths were not judged.
``make signoff`` runs it with ``--stitched`` on ``stitched.odb``, where it
judges every chain's length and fails if no chain is stitched.

``make early`` runs ``signoff run signoff/rdm.toml --early`` on the
globally placed database, which judges taps only for the cells that
already lie on a row (all but about 1% before legalization). Placement
repair, chain stitching, clock tree synthesis and routing are later
stages and run outside CI.

Own checks
----------

The sign-off command does not measure every target of the specification.
Four short scripts measure the rest. Each takes its input file as an
argument, reports its progress, prints one result line with the figure and
ends with a line that reads ``PASS`` or ``FAIL``. It exits non-zero on a
miss and on any problem with its input, such as a missing file, a missing
layer or a file it cannot parse. Each limit is an option whose default is
the value of the specification.

===============================  =====================================  ====================  ============
Script                           Target                                 Input                 Options
===============================  =====================================  ====================  ============
``scripts/check_slvt.py``        SLVT at most 35% of standard cells     a placed ``.odb``     ``--limit``
``scripts/check_straps.py``      power straps on at most 25% of the M6  an ``.odb`` with the  ``--limit``
                                 and M7 tracks, per layer               power grid
``scripts/check_gds_layers.py``  no shape on M8, M9, V7 or V8, and      the GDS               ``--map``
                                 drawing on every layer from M1 to M7
``scripts/check_clock_tree.py``  insertion delay at most 350 ps at SS,  ``cts.odb`` or later  ``--limit``,
                                 with the skew reported per clock                             ``--spef``
===============================  =====================================  ====================  ============

You run them from the top of the checkout.

.. code-block:: sh

   openroad -python -exit scripts/check_slvt.py build/flow/placed.odb
   openroad -python -exit scripts/check_straps.py build/flow/pdn.odb
   $PYTHON_EXE scripts/check_gds_layers.py build/flow/final.gds
   openroad -python -exit scripts/check_clock_tree.py build/flow/cts.odb

``check_slvt.py`` counts the instances whose master ends in ``_SL`` among
the standard cells. Macros, well taps, fill and decap cells are counted on
neither side, and the script says how many it left out.

``check_straps.py`` reads the block's M6 and M7 track grids over the core
and counts a track as taken when a VDD or VSS special wire covers it, or
lies so close that a wire of minimum width on the track would break the
minimum spacing. That is how ``flow/pdn.tcl`` counts for ``pdn_share.txt``,
so both give the same share on ``pdn.odb``. The grid stage counts whole
pitches from the core edge rather than the track grid, so its track total
can differ from the script's by one. The script also reports the tracks
under a wire alone, which is the smaller figure.

``check_gds_layers.py`` takes the layer numbers from the LEF and DEF layer
map of the kit's ``KLayout/asap7.lyt``. The copy in ``build/flow/kit/`` has
the four removed layers taken out and cannot serve. A shape of any datatype
on M8, M9, V7 or V8, in any cell of the file, is a miss.

``check_clock_tree.py`` reads the SS views with ``read_kit_corner SS``, the
kit's ``setRC.tcl`` and ``flow/rdm.sdc`` in mode ``func`` with
``::clock_tree_built`` set. It estimates parasitics from placement with
clock wires on M5, as ``flow/cts.tcl`` does, unless you give a SPEF. The
sinks are every register clock pin and the ``clk`` pin of every SRAM. Clock
gates are not sinks. A sink's arrival is the late arrival of its clock's
rising edge, which carries the 5% late derate of the constraints. The
script reports the least, greatest and mean arrival of each clock, the skew
between the least and greatest, and the insertion delay, which is the
greatest. Only the insertion delay is judged, because the specification
sets no skew limit.

The outline (1.6 tall to 1 wide) and the 50% starting utilization are held
by ``scripts/check_floorplan.py`` (see `Continuous integration`_).

View read-back
--------------

``make check-views`` reads each hand-off view with a tool that consumes it
and compares what it finds with ``final.odb``. It runs
``scripts/check_views.sh``, which reports its progress, keeps each tool's
log in ``build/flow/check_views/`` (or in ``CHECK_VIEWS_WORK``) and ends with
``PASS`` or ``FAIL``. It fails on a view that is missing, empty or
unreadable, and on any fact that differs from the database. You can point it
at another folder of views with ``VIEW_FOLDER``.

=============================  ==================  =========================================================
Script                         Tool                What it reads and checks
=============================  ==================  =========================================================
``check_gds_layers.py``        KLayout             ``final.gds``: no shape on M8, M9, V7 or V8
``views_reference.py``         OpenROAD, Python    ``final.odb``: size, signal pins by edge and layer, the
                                                   M7 straps of VDD and VSS that span the height,
                                                   instances, and a top ``rdm_top`` with one ``rdm``
``check_views_model.tcl``      OpenROAD            the technology LEF, ``rdm.lef`` and one Liberty model a
                                                   corner, linked under ``rdm_top``: the LEF's size, pins,
                                                   straps and obstructions, the model's pins and directions,
                                                   and the model's port timing
``check_views_supply.tcl``     OpenROAD            ``rdm_pg.v`` with the kit's LEFs: every supply pin on
                                                   VDD or VSS
``check_views_netlist.tcl``    OpenSTA             ``rdm.v``, the SPEF and one SDC a mode and corner: cells
                                                   without a timing view, loaded nets without parasitics,
                                                   warnings, ``check_setup``, worst slacks, port timing
``compare_views.py``           Python              every fact against the database, and the port timing
                                                   table ``port_timing.txt``
=============================  ==================  =========================================================

Fill, decap and tap cells have no Liberty, and OpenSTA makes black boxes of
them. Unread inputs and the outputs of unconnected buffers carry no wire,
so only drivers with loads must carry parasitics.

The port timing comparison gives the top with the model the block's clocks
with 28 ps of setup and 8 ps of hold uncertainty, a ``BUFx2_ASAP7_75t_R`` at
every input and 4 fF at every output, as the constraints do, and sets input
and output delays of 0 on the compared ports. The netlist is timed with its
own ``func`` SDC. Both sides count from the clock edge at the clock port.
An input's setup is the period less the latest arrival that meets every
check, and its hold is the earliest arrival that meets every check. An
output's figures are its latest and earliest arrival. The ports are one or
two of each interface, listed in ``scripts/check_views_ports.tcl``. The
table is not judged, since the model's limits above are known.

The check takes about 10 minutes on two threads, most of it in the six
OpenSTA sessions.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` shifts patterns through every scan chain of a
gate-level netlist in Icarus and checks what comes out of each
``scan_out``. It takes the netlist and the chain file of the stitching
stage, and uses only the chain lengths from that file. You run it from the
top of the checkout, on the stitched netlist or on the final one. It works
in ``build/scanshift/`` under the netlist's name, or in the folder that you
name in ``SCAN_SHIFT_WORK``.

.. code-block:: sh

   scripts/scan_shift.sh build/flow/final.v build/flow/scan_chains.txt

The bench ``tb/scan_shift_tb.sv`` instantiates the design through
``tb/rdm_quiet.sv``, which holds every valid, select and data input at zero
and every ready at 1. The four-state reset check ``tb/xcheck_tb.sv`` uses the
same module. The bench holds ``scan_en`` at 1 and ``ahb_hresetn``
high, releases ``rst_n`` after four cycles, and runs ``clk`` and ``hclk`` at
the 10 ns shift period. It shifts a pseudo-random pattern 16 bits longer
than the longest chain, a different one into each chain, and then stretches
of zeros, ones and zeros of the same length. The bench measures each
chain's length at the step from zeros to ones and its polarity from the
level that the zeros give. It then compares every bit of ``scan_out`` with
the bit that entered ``scan_in`` one chain length earlier, inverted when
the length is odd, because every ``SDFH`` stage inverts. The script prints
one line per chain and ends with ``PASS`` or ``FAIL``. A pass means that
every chain has the length of the chain file and the matching polarity, and
that no bit came out wrong or unknown.

The script makes run-time copies of the kit's cell models with
``scripts/cell_models.py``, adds empty modules for tap, filler and decap
cells, and stops on any other cell without a model. In these copies every
flop and latch output switches 100 ps after its clock edge. The clock
buffers take no time, and a flop further down the tree would otherwise take
its neighbour's new value. The gates that feed only timing checks and the
flops' unknown-clock flag are left out, which halves the run time, so a
clock that goes to X is not caught here. Four runs share the work, each
with its own quarter of the chains random and zeros in the others, and
together they take about four minutes on the 150,000 cells of the stitched
design.
