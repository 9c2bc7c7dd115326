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

# Place globally, driven by timing and by routing congestion
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $out/global_placed.odb
