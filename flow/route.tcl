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

# Give V9 a default via
# The run-time kit keeps V9 and Pad above M7 once M8 and M9 are gone, and V9 has no via left. Track
# assignment then crashes (signal 11 in FlexTAWorker::initFixedObjs) on the M7 straps. A via over
# M7 that the router never uses, since signals stop at M7, avoids the crash.
set tech [ord::get_db_tech]
set cut [$tech findLayer V9]
if {$cut ne "NULL" && [$tech findVia VIA9PAD] eq "NULL"} {
    set via [odb::dbTechVia_create $tech VIA9PAD]
    odb::dbBox_create $via [$tech findLayer M7] -40 -40 40 40
    odb::dbBox_create $via $cut -20 -20 20 20
    odb::dbBox_create $via [$tech findLayer Pad] -40 -40 40 40
    $via setDefault
}

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# Fill the rows
# Fill and decap cells go in after detailed routing, as in the platform's own flow. The decap
# cells carry M1 shapes inside them, which crowd the pin access of their neighbours.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check antennas
# The kit's technology file states no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $out/route_antennas.txt

# Write the routed design
# Extraction runs in a session of its own, since it drops the router's patches.
write_db $out/routed.odb
report_design_area
