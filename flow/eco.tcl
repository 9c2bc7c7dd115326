# Timing ECO of the routed rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
read_db $out/routed.odb
read_kit_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]

# Repair on the extracted routed design
# With ECO_ROUNDS at 0 the routed database is written out as it is.
if {$::env(ECO_ROUNDS) > 0} {
    # Read the routed wires' parasitics
    # They come from a session of their own, since extraction drops the router's patches from the
    # database that this stage writes.
    read_spef -corner slow $out/routed.spef
    read_spef -corner fast $out/routed.spef

    # Report the routed timing
    puts "eco: routed timing"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Note each net's pins and where they stand
    proc net_pins {block} {
        set pins [dict create]
        foreach net [$block getNets] {
            set type [$net getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            set list {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lappend list "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[[$inst getMaster] getName]"
            }
            dict set pins [$net getName] [lsort $list]
        }
        return $pins
    }
    set before [net_pins $block]

    # Lock every placed cell, so that only new and resized cells move
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Repair hold, then setup, on the extracted wires
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50
    set_placement_padding -masters $::env(PIN_DENSE_MASTERS) -left $::env(PIN_DENSE_PAD_SITES) -right $::env(PIN_DENSE_PAD_SITES)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Take the wires off every net whose pins changed or moved
    set after [net_pins $block]
    set changed 0
    dict for {name list} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $list} {
            set net [$block findNet $name]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    puts "eco: $changed nets changed"
    global_route -end_incremental

    # Route the changed nets and fill again
    detailed_route -output_drc $out/eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # Report the repaired timing
    # New and moved nets have estimated parasitics here. The sign-off command extracts them all.
    estimate_parasitics -global_routing
    puts "eco: repaired timing"
    set report $out/eco_timing.txt
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_design_area
}

# Write the final database
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
save_image -width 1200 $out/final.png
