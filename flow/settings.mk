# Flow settings of rdm

# Design
export DESIGN            = rdm
export FLOW_DIR          = build/flow
export KIT_DIR           = $(FLOW_DIR)/kit
export THREADS           = 8

# Synthesis
export SYNTH_CORNER      = SS
export SYNTH_VT          = L R SL
export SYNTH_PERIOD_PS   = 943
export SYNTH_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*
export SLVT_LIMIT_PCT    = 35

# Scan
export SCAN_SWAP         = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
export SCAN_CHAIN_LIMIT  = 700

# Floorplan
export CORE_UTILIZATION  = 50
export CORE_ASPECT       = 1.6
export CORE_MARGIN_UM    = 2.16
export MACRO_HALO_UM     = 1.0
export PIN_KEEPOUT_UM    = 3.0
# Row channel between the banks of a column, for east-west nets (grt-7)
export BANK_CHANNEL_UM   = 10.8
export TAP_DISTANCE_UM   = 25
export PIN_DIR           = flow/pins

# Power grid
export STRAP_SHARE_MAX   = 25
export SUPPLY_VOLTS      = 0.7

# Cells the flow never adds
export FLOW_DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# Placement
export PLACE_DENSITY     = 0.62
# Box of lower density over the register-read corner, in um, and its highest density in percent.
# Widened over the band under the south banks, it moved the tables' logic north of the band, and
# the nets across the second bank column overflowed M4 and M6 (place-8).
export SPARSE_BOX_UM     = 30 0 60 40
export SPARSE_BOX_DENSITY = 65
# Legalization keeps a site free beside every cell, which global placement's padding of one site
# already budgets for. The signal pins of abutting cells crowd the router's access on M2, and
# the cells take only 37% of the free core (grt of signoff-5).
export DETAIL_PAD_SITES  = 1
# Cells with five or more signal pins at 0.6 or more a site get two sites where the signal pins
# of a 10 um bin exceed 12 a um2. One site on all of them, with none on other cells, took the
# router's violations from 444 to 306 (route-5). On the release's placement the limit picks 3,103
# cells in 41 bins, the south-west corner's among them.
export PIN_DENSE_MASTERS = AND4x*_ASAP7* AND5x1_ASAP7* OR4x*_ASAP7* OR5x1_ASAP7* AO32x*_ASAP7* AO33x2_ASAP7* OA33x2_ASAP7* OA211x2_ASAP7* AO221x1_ASAP7*
export PIN_DENSE_PAD_SITES = 2
export PIN_DENSE_BIN_UM  = 10
export PIN_DENSE_LIMIT   = 12
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SDC_FILE          = flow/rdm.sdc
export FLOW_SDC_MODE     = flow

# Clock tree and repair
export CTS_BUFFERS       = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ROOT_BUFFER   = BUFx12f_ASAP7_75t_SL
# The tree builder builds only hclk. It no longer repairs clock nets, which put repeaters on the
# core clock's trunk.
export CTS_ARGS          = -sink_clustering_enable -dont_use_dummy_load
# Fanout of each tree level from the root down, each a power of two. Eight taps a node at the
# last level halve each tap's load and span, which in a tree of 64 taps could reach across a
# bank column (cts-8).
export CLOCK_TREE_FANOUTS   = 4 4 8
export CLOCK_NODE_BUFFER    = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_REPEAT_UM = 0
# The nets from the port buffer down to this tree level are routed wide on M5 to M7. The kit
# allows on each layer only the widths of its width table, so the trunk takes the next one above
# the minimum, five times as wide. Double width broke the table and gave 1,431 router markers
# (signoff-5). A wide M4 wire cannot pass the via stacks that tie the rails to each M5 strap pair,
# so a horizontal trunk run on M4 dropped to M2 under every pair, 2.7 um apart, and one trunk net
# reached its far tap 96.8 ps late at 290 ps of slew (signoff-7). M4 keeps the default rule.
export CLOCK_TRUNK_LEVELS   = 3
export CLOCK_TRUNK_WIDTH    = M5 0.12 M6 0.16 M7 0.16
export CLOCK_TRUNK_SPACING  = M5 0.072 M6 0.072 M7 0.072
# The taps' own nets take the same widths on M5 to M7 and the default rule on M4, where the wide
# wire met the cells' pin stubs (route-6). Left narrow on every layer, they spread the registers'
# clock from 121.9 to 150.1 ps and missed the port skew bound (signoff-6).
export CLOCK_TAP_WIDTH      = M5 0.12 M6 0.16 M7 0.16
export CLOCK_TAP_SPACING    = M5 0.072 M6 0.072 M7 0.072
export CLOCK_GATE_CELL      = ICGx4_ASAP7_75t_SL
# A leaf buffer of this size drives its group of free registers as fast as the gate's clone
# drives its own (cts-6).
export CLOCK_LEAF_BUFFER    = BUFx6f_ASAP7_75t_SL
export CLOCK_LEAF_SIZE      = 24
# A clone of 40 um span drove two registers 30 um apart over 129 um of wire, at 112.8 ps of
# clock slew at TT (signoff-5).
export CLOCK_LEAF_SPAN_UM   = 30
export SRAM_CLOCK_BUFFER    = BUFx8_ASAP7_75t_SL
export SETUP_MARGIN_PS   = 10
export SETUP_REPAIR_ARGS = -repair_tns 0 -max_passes 200
export HOLD_MARGIN_PS    = 5
# Global route read fast-corner hold 4 ps better than sign-off's extraction did (grt-6, signoff-2).
export GRT_HOLD_MARGIN_PS = 10
# Design repair at global route and in the ECO aims this share under the slew limit. Global-route
# parasitics left the clock gate clones' enables at up to 373 ps against 320 ps once routed
# (signoff-6).
export SLEW_MARGIN_PCT   = 20

# Routing
export MIN_CLOCK_LAYER   = M4
# The trunk's detailed route follows guides from a global route of the trunk alone from this
# layer, so that its horizontal runs lie on M6 between the straps rather than on M4 across the M5
# straps' via stacks (flow/trunk_guides.tcl). The taps keep MIN_CLOCK_LAYER, since kept off M4 as
# well they made the signals detour (grt-10).
export TRUNK_MIN_LAYER   = M5
# M3 keeps a high adjustment, which moves vertical wires from M3, where the cells' pins are
# reached, to M5 and M7 (route-2). M2 and M4 hold back less, since the south band under the banks
# runs short of horizontal tracks. With M2 at 0.5 and M4 at 0.25 the first global route needed
# 34 rip-up iterations and 42 minutes, and its detours left setup at -1,577 ps. At 0.4 and 0.2 it
# needed 16 iterations and 14 minutes, with setup at -242.7 ps before any repair (grt-12).
export ROUTE_ADJUSTMENTS = M2 0.4 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.1
# The detailed router stops after its tenth pass (iteration 9). The first pass leaves about
# 80,000 violations at this size (route-2), and the fifth still halved what the fourth had left
# (signoff-8). Passes on a few thousand violations take minutes.
export ROUTE_ITERATIONS  = 9
export ROUTE_THREADS     = 14
# Each Vt flavour needs fill of its own implant.
export FILL_CELLS        = DECAPx10_ASAP7_75t_L DECAPx10_ASAP7_75t_R DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_L DECAPx6_ASAP7_75t_R DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_L DECAPx4_ASAP7_75t_R DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_L DECAPx2_ASAP7_75t_R DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_L DECAPx1_ASAP7_75t_R DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL

# Timing ECO
# The margins cover the nets that the repairs create, which have only placement estimates until
# sign-off extracts their routes. The ECO routes the changed nets globally and then every net in
# detail again. Its detailed router needs about 44 GB, as the route stage's does, so nothing else
# can run beside it (eco-2).
export ECO_ROUNDS        = 1
export ECO_HOLD_MARGIN_PS = 5
# The ECO's timer read -25.8 ps of setup where sign-off read -51.4 ps after the ECO's route
# (signoff-6), so setup repair aims 20 ps above zero.
export ECO_SETUP_MARGIN_PS = 20

# IR drop
export SOFT_BANK_MW      = 3.0
export DESCRIPTOR_MW     = 1.0
export IR_LIMIT_PCT      = 3
