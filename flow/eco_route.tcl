# Route of the repaired rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
read_db $out/eco.odb
read_kit_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Note the time of each step
proc step {name} {
    puts "eco_route: $name at [clock format [clock seconds] -format %H:%M:%S]"
}

# Route signals on M2 to M7 and the clock from M4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route in detail from the guides
# The guides are global route's, with the changed nets routed again by flow/eco.tcl. The database
# already holds the V9 via that flow/route.tcl gives the kit.
step "detailed route"
detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# Fill the rows
step "fill"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $out/eco_antennas.txt
report_design_area

# Write the final database
step "write"
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
save_image -width 1200 $out/final.png
