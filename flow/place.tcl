# Placement of rdm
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
    error "place: check_setup reports unconstrained or unclocked logic"
}
puts "place: check_setup is clean"

# Place globally, driven by timing and by routing congestion
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
set_placement_padding -global -left 0 -right 0
detailed_placement

# Repair the remaining setup misses, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
set report $out/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 1 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -max
report_tns
report_design_area
report_design_area >> $report
report_checks -unconstrained -path_delay max -group_path_count 1 > $out/place_unconstrained.txt

write_db $out/placed.odb

# Draw the placed design
save_image -width 1200 $out/placed.png
