# Constraints of rdm

# Pick the mode
# Sign-off names func or shift. The flow names its own mode, flow, which equals func except that
# scan_en is left free, so that the chains' shift paths get hold repair at functional clocks.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FLOW_SDC_MODE)]} {
    set mode $::env(FLOW_SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "rdm.sdc: unknown mode $mode"
}

# Set periods in ps
if {$mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
} else {
    set core_period 943
    set fabric_period 2500
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]

# Uncertainty of both clocks
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate built trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Hold scan_en for the mode
# The clock gates take scan_en as their test enable, so shift also opens every gated clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Give scan_en its shift-mode budget. Its 30,000 loads fit no 943 ps budget, and it only
    # changes while both clocks run at the 10 ns shift period, with 3 ns of input delay.
    set_max_delay 7000 -from [get_ports scan_en]
}

# Drive and load every port
# The hand-off timing views leave the drivers out, since a timing model counts them into every arc.
if {![info exists ::env(VIEW_CORNER)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Give a group of ports its budget in ps, from 0 up to the most
proc set_port_budget {clock most ports} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $most $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $most $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Scan chains on hclk
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set fabric_scan [get_ports [list "scan_in\[$last_chain\]" "scan_out\[$last_chain\]"]]
set core_scan [get_ports -filter "name != scan_in\[$last_chain\] && name != scan_out\[$last_chain\]" {scan_in* scan_out*}]

# Budget the ports of each interface
if {$mode eq "shift"} {
    set_port_budget $core 3000 {dmp_* fh_* ldpc_* turbo_* harq_* scan_en}
    set_port_budget $core 3000 $core_scan
    set_port_budget $fabric 3000 {ahb_*}
    set_port_budget $fabric 3000 $fabric_scan
} else {
    set_port_budget $core 380 {dmp_*}
    set_port_budget $core 470 {fh_*}
    set_port_budget $core 425 {ldpc_* turbo_*}
    set_port_budget $core 470 {harq_*}
    set_port_budget $core 470 {scan_en}
    set_port_budget $core 470 $core_scan
    set_port_budget $fabric 1375 {ahb_*}
    set_port_budget $fabric 470 $fabric_scan
}

# Crossings between clk and hclk
# Only request and acknowledge bits cross, through two-flop synchronizers, and the data beside them is
# held while the request is pending. Their setup is bounded by one core period and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous core reset
# rst_n only enters the reset synchronizer, which samples it on clk. Its input delay only makes the
# path a timed one. The arrival is bounded by one core period and its hold is not checked.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
