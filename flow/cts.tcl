# Clock tree of rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
source flow/padding.tcl
read_db $out/stitched.odb
read_kit_corners
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_dont_use $::env(FLOW_DONT_USE)

# Buffer the ports
# Every port that switches gets its own buffer at the edge. The clock ports get theirs from the tree.
buffer_ports -inputs -outputs

# Repair the stitched chains' long wires and the new port nets
estimate_parasitics -placement
repair_design
# Pad the crowded pin-dense cells as placement did
pad_cells
detailed_placement

# Take the SRAM clock pins off the core clock
# They hang on the built tree, each from a buffer of its own.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the core clock"

# Build the core clock's tree, then the fabric clock's
# The tree builder no longer repairs clock nets, since it would put repeaters on the core
# clock's trunk, which is routed wide instead.
source flow/clock_tree.tcl
set trunk_names [lmap net $::trunk_nets {$net getName}]
set tap_names [lmap tap $::taps {[lindex $tap 0] getName}]
clock_tree_synthesis -clk_nets hclk {*}$::env(CTS_ARGS) \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)

# Hang each SRAM on a clock buffer of its own, one level above its nearest tap
# An SRAM input needs 50 ps of hold, so the SRAM is clocked ahead of the registers that
# launch into it, by the tap's stage. The buffer keeps the SRAM's pin and wire off the nets
# that the registers share: hung on one shared net, four SRAMs 100 um apart slowed the
# leaves below it by 200 ps (cts-5).
set sram_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set count 0
foreach pin $sram_clocks {
    set box [$pin getBBox]
    set tap [nearest_tap [$box xMin] [$box yMin]]
    set parent [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
    set net [place_clock_cell $sram_master "sram_clock_buffer_$count" [$box xMin] [$box yMin] $parent]
    $pin connect $net
    puts "cts: [[$pin getInst] getName] on [$parent getName] through sram_clock_buffer_$count"
    incr count
}

# Legalize the tree and fix its nodes in place
detailed_placement
for {set index 0} {$index < $::node_count} {incr index} {
    [$block findInst "clock_node_$index"] setPlacementStatus FIRM
}

# Time the built tree
# The port budgets count from the mean clock arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
write_db $out/cts_tree.odb

# Reorder each chain by clock leaf, latest leaf first
# A chain that steps from an early-clocked flop to a late-clocked one needs hold buffers for
# the whole skew between them. Two flops on different leaves also carry the derate on the
# branches that they do not share, about 10% of it, so each leaf's flops are kept together.
# The leaves follow each other by their latest clock arrival, and the flops of one leaf stay
# in the placement order of the stitching stage. Each chain keeps its flops and ports.
set chain_file [open $out/scan_chains.txt]
set chains {}
while {[gets $chain_file line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
        lappend chains {}
    } else {
        lset chains end [concat [lindex $chains end] [list $line]]
    }
}
close $chain_file
set arrivals [dict create]
set unknown 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    # Put a pin that the timer gives no arrival last, with the earliest.
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        set arrival 0
        incr unknown
    }
    dict set arrivals [string map {\\ {}} [file dirname [get_full_name $pin]]] $arrival
}
set reordered [open $out/scan_chains_cts.txt w]
set leaf_count 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    # Group the chain's flops by the clock net at their clock pins
    set leaf_flops [dict create]
    set leaf_arrival [dict create]
    foreach name [lindex $chains $index] {
        set key [string map {\\ {}} $name]
        if {![dict exists $arrivals $key]} {
            error "cts: no clock arrival found for $name"
        }
        set leaf [[[$block findInst $name] findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            error "cts: $name has no clock net"
        }
        set leaf_name [$leaf getName]
        dict lappend leaf_flops $leaf_name $name
        set arrival [dict get $arrivals $key]
        if {![dict exists $leaf_arrival $leaf_name] || $arrival > [dict get $leaf_arrival $leaf_name]} {
            dict set leaf_arrival $leaf_name $arrival
        }
    }

    # Order the leaves by arrival, latest first
    set keyed {}
    set position 0
    dict for {leaf_name names} $leaf_flops {
        lappend keyed [list [dict get $leaf_arrival $leaf_name] $position $leaf_name]
        incr position
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[dict get $leaf_flops [lindex $entry 2]]
    }
    incr leaf_count [llength $keyed]

    # Keep a synchronizer's first stage off the end of the chain, as stitching does
    # The chain's last flop drives its scan output, which would then fan out from a stage that
    # may be metastable. The last other flop of the chain moves to the end instead.
    set last [expr {[llength $order] - 1}]
    set position $last
    while {$position >= 0 && [string match *sync.data_stage* [lindex $order $position]]} {
        incr position -1
    }
    if {$position < 0} {
        error "cts: chain $index holds only synchronizer first stages"
    }
    if {$position != $last} {
        set moved [lindex $order $position]
        set order [concat [lreplace $order $position $position] [list $moved]]
        puts "cts: chain $index ends on $moved instead of a synchronizer first stage"
    }

    # Stitch the chain again from its input buffer to its output buffer
    set previous [$block findNet "scan_head_$index"]
    foreach name $order {
        set si [[$block findInst $name] findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[[$block findInst $name] findITerm QN] getNet]
    }
    set output [[$block findInst "scan_out_buffer_$index"] findITerm A]
    $output disconnect
    $output connect $previous
    puts $reordered "chain $index [llength $order]"
    foreach name $order {
        puts $reordered $name
    }
}
close $reordered
puts "cts: [llength $chains] chains reordered over $leaf_count leaf groups, $unknown flops without an arrival"

# Legalize the tree's buffers
detailed_placement

# Repair the reordered chains' long wires
# The last flop of a reordered chain can lie across its region from the chain's output buffer.
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) {*}$::env(SETUP_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 25
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
set report $out/cts_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Route the trunk wide
# The rule is assigned after the repairs, as cts-7 advises, to keep clear of ODB-0445. The
# estimates above therefore time the trunk on the M5 clock model, which is slower than the
# wide trunk.
create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
foreach name $trunk_names {
    assign_ndr -ndr clock_trunk -net $name
}
puts "cts: [llength $trunk_names] trunk nets under clock_trunk, widths $::env(CLOCK_TRUNK_WIDTH) um"
create_ndr -name clock_tap -width $::env(CLOCK_TAP_WIDTH) -spacing $::env(CLOCK_TAP_SPACING)
foreach name $tap_names {
    assign_ndr -ndr clock_tap -net $name
}
puts "cts: [llength $tap_names] tap nets under clock_tap, widths $::env(CLOCK_TAP_WIDTH) um"

write_db $out/cts.odb
