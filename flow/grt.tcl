# Global route of rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
read_db $out/cts.odb
read_kit_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Note the time of each step
proc step {name} {
    puts "grt: $name at [clock format [clock seconds] -format %H:%M:%S]"
}

# Route signals on M2 to M7 and the clock from M4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of each layer for the detailed router
# M2 carries the cells' pin access, so it keeps the most room. The straps of M5 to M7 already
# take their own tracks, and M6 is the only east-west layer over the banks.
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# Route globally
step "pin access"
pin_access
step "global route"
global_route -congestion_report_file $out/grt_congestion.rpt -allow_congestion -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
step "design repair"
repair_design
step "setup repair"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) {*}$::env(SETUP_REPAIR_ARGS)

# Hold is repaired after the clock tree and on the extracted routed design, not here. On
# global-route parasitics hold repair of this design made no progress in half an hour (grt-5).

# Legalize and route the changed nets
step "incremental route"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_repaired.rpt

# Report timing at both corners
step "report"
estimate_parasitics -global_routing
set report $out/grt_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Check the legalized rows
check_placement -verbose

step "write"
write_db $out/grt.odb
save_image -width 1200 $out/grt.png
