# Global placement of rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
read_db $out/pdn.odb
read_kit_corner SS

# Read constraints and wire parasitics
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(FLOW_DONT_USE)

# Estimate clock wires on M5, whose resistance is well under the platform's average.
set_wire_rc -clock -layer M5

# Check the constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_issues [string trim [sta::redirect_string_end]]
if {$setup_issues ne ""} {
    puts $setup_issues
    error "global_place: check_setup reports unconstrained or unclocked logic"
}
puts "global_place: check_setup is clean"

# Thin out the register-read corner
# The core tables' register-read multiplexer packs 11.9 signal pins a square micrometre into the
# box, and 423 of signoff-6's 471 routing markers lie in and around it. A blockage of partial
# density there took the box from 11.9 to 7.5 pins a square micrometre, and its strip at
# x 40 to 44 um from 18.4 to 11.8 (place-7). It is removed once the cells are placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(SPARSE_BOX_UM) {expr {round($value * $dbu)}}] x0 y0 x1 y1
set sparse [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$sparse setMaxDensity $::env(SPARSE_BOX_DENSITY)
puts "global_place: at most $::env(SPARSE_BOX_DENSITY)% density in the box $::env(SPARSE_BOX_UM) um"

# Place globally, driven by timing and by routing congestion
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $sparse

write_db $out/global_placed.odb
