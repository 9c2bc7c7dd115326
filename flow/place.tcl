# Placement repair and legalization of rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
source flow/padding.tcl
read_db $out/global_placed.odb
read_kit_corner SS

# Read constraints and wire parasitics
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(FLOW_DONT_USE)

# Estimate clock wires on M5, whose resistance is well under the platform's average.
set_wire_rc -clock -layer M5

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
# Keep a site free beside every cell, and more beside the pin-dense cells where pins crowd,
# since abutting M1 pins crowd the router's M2 access
pad_cells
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
