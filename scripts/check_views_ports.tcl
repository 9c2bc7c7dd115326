# Port timing figures for the view check

# Compare one or two ports of each interface
set compared_inputs {
    dmp_valid clk  dmp_llr[0] clk  fh_in_data[0] clk  ldpc_ready clk  turbo_ready clk
    harq_ld_data[0] clk  harq_sv_ready clk  ahb_hsel hclk  ahb_hwdata[0] hclk
}
set compared_outputs {
    dmp_ready clk  fh_out_data[0] clk  ldpc_valid clk  ldpc_llr[0] clk  turbo_llr[0] clk
    harq_ld_ready clk  harq_sv_data[0] clk  ahb_hreadyout hclk  ahb_hrdata[0] hclk
}

# Find the worst path of one kind, or fail
proc worst_path {kind port} {
    set end [lindex [find_timing_paths {*}$kind [get_ports $port]] 0]
    if {$end eq ""} {
        error "no path at $port ($kind)"
    }
    return $end
}

# Give each compared port its figures in ps, counted from the clock edge at the clock port
# An input's setup is the period less the latest arrival that meets it, and its hold the
# earliest arrival that meets it. Both carry the clock uncertainty. An output's figure is the
# latest or earliest arrival.
proc port_timing {} {
    set figures {}
    foreach {port clock} $::compared_inputs {
        set period [get_property [get_clocks $clock] period]
        set end [worst_path {-path_delay max -from} $port]
        set arrival [get_property [lindex [get_property $end points] 0] arrival]
        set latest [expr {$arrival + [get_property $end slack]}]
        lappend figures [format "setup %s %.1f" $port [expr {$period - $latest}]]
        set end [worst_path {-path_delay min -from} $port]
        set arrival [get_property [lindex [get_property $end points] 0] arrival]
        lappend figures [format "hold %s %.1f" $port [expr {$arrival - [get_property $end slack]}]]
    }
    foreach {port clock} $::compared_outputs {
        set end [worst_path {-path_delay max -to} $port]
        lappend figures [format "output_max %s %.1f" $port [get_property [lindex [get_property $end points] end] arrival]]
        set end [worst_path {-path_delay min -to} $port]
        lappend figures [format "output_min %s %.1f" $port [get_property [lindex [get_property $end points] end] arrival]]
    }
    return $figures
}
