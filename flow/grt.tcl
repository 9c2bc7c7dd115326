# Global route of rdm
set out $::env(FLOW_DIR)
source flow/padding.tcl
source flow/trunk_guides.tcl
read_db $out/cts.odb

# Read the slow, typical and fast views as three corners
# Hold is repaired here in every corner that sign-off checks. The SRAMs' one typical view
# serves all three.
suppress_message STA 1212
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach vt {L R SL} {
        foreach lib [lsort [glob $::env(KIT_DIR)/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $::env(KIT_DIR)/fakeram_256x128.lib
    read_liberty -corner $corner $::env(KIT_DIR)/fakeram7_128x64.lib
}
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
# The routed nets' parasitics are written out and read back, and only the nets that a repair
# changes are estimated from placement. Estimated from the global route itself, every repeater
# reroutes its net on the congested grid: design repair ran 147 minutes without finishing, where
# the read-back parasitics took one minute for 745 slew misses (grt-11), and hold repair made no
# progress in twenty minutes (grt-8).
step "parasitics"
# The estimate writes one file for each corner, named with the corner.
estimate_parasitics -global_routing -spef_file $out/grt.spef
estimate_parasitics -placement
foreach corner {slow typical fast} {
    read_spef -corner $corner $out/grt_$corner.spef
}
step "design repair"
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
step "setup repair"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) {*}$::env(SETUP_REPAIR_ARGS)

# Repair hold in all three corners
# Placement parasitics left the tree's long node nets about 70 ps faster at the fast corner than
# global route does, so hold repaired after the tree alone comes back at -79 ps here. The margin
# covers the global route's optimism against sign-off's extraction (grt-6 against signoff-2).
step "hold repair"
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -max_buffer_percent 10

# Legalize and route every net again
# The first route reaches no overflow only after rip-up iterations. An incremental route of the
# hold buffers alone left 106 edges over by one or two tracks east of the register-read corner
# and stopped (GRT-0116, signoff-7). The trunk's guides come from a route of its own.
step "second route"
pad_cells
detailed_placement
route_with_high_trunk $out/grt_congestion_repaired.rpt

# Swap slow paths of the second route to faster thresholds
# The second route lays some repaired nets out anew and slows them (grt-12). A threshold swap
# keeps each cell's footprint and pins, so no guide changes and no net is routed again (grt-13).
step "threshold swap"
estimate_parasitics -global_routing -spef_file $out/grt_second.spef
estimate_parasitics -placement
foreach corner {slow typical fast} {
    read_spef -corner $corner $out/grt_second_$corner.spef
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) {*}$::env(SETUP_REPAIR_ARGS) \
    -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_size_down

# Report timing at both corners
step "report"
estimate_parasitics -global_routing
set report $out/grt_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
foreach corner {slow typical fast} {
    puts "grt: worst setup and hold at the $corner corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Check the legalized rows
check_placement -verbose

step "write"
write_db $out/grt.odb
save_image -width 1200 $out/grt.png
