# Detailed route of rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
read_db $out/grt.odb
read_kit_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# Check antennas
# The kit's technology file states no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $out/route_antennas.txt

# Write the routed design
# Extraction runs in a session of its own, since it drops the router's patches.
write_db $out/routed.odb
report_design_area
