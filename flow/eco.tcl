# Timing ECO of the routed rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
source flow/trunk_guides.tcl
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
# With ECO_ROUNDS at 0 the routed database is written out as it is. Otherwise the repaired design
# goes to flow/eco_route.tcl, which routes it and writes the final database.
if {$::env(ECO_ROUNDS) > 0} {
    # Take the fill out
    # Removed after the estimate below, it left the estimator inconsistent, and design repair
    # stopped (EST-0104).
    remove_fillers

    # Read the routed wires' parasitics over placement estimates
    # The parasitics come from a session of their own, since extraction drops the router's patches
    # from the database that this stage writes. Every net is estimated from placement first, so
    # that a net which the repairs create or change is timed on its estimate until sign-off
    # extracts it, and the margins cover the rest. Without the estimate such a net had no wire at
    # all, and a buffer that split a long test-enable net passed here at 508 ps of slew that
    # sign-off then found (signoff-6).
    estimate_parasitics -placement
    read_spef -corner slow $out/routed.spef
    read_spef -corner fast $out/routed.spef
    # Read the constraints again on the extracted clock
    # The port budgets count from the mean clock arrival, which sign-off takes from the extracted
    # tree. Read before the SPEF, the budgets counted from a tree without wire.
    read_sdc $::env(SDC_FILE)

    # Report the routed timing
    puts "eco: routed timing"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Note each cell's master, location and nets
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    # Lock every placed cell, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst [[$inst getMaster] getName]
        }
    }

    # Repair slew and capacitance, setup, then hold, on the extracted wires
    # Hold comes last, since setup repair speeds up short paths too. Run the other way round, it
    # took the load off a scan flop's output and left hold 36.8 ps short at FF (signoff-6).
    puts "eco: design repair"
    repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
    puts "eco: setup repair"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 50
    puts "eco: hold repair"
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5

    # Free the resized cells, which may now overlap a neighbour
    set resized 0
    foreach {inst master} $locked {
        if {[[$inst getMaster] getName] ne $master} {
            $inst setPlacementStatus PLACED
            incr resized
        }
    }
    puts "eco: $resized resized cells legalized with the new ones"
    # Pad the new cells as every cell, but leave out the crowded bins' padding, which the new cells
    # would move to other bins and then fail on the locked cells
    set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
    detailed_placement
    foreach {inst master} $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    report_design_area

    # Collect the nets of new, resized, moved and removed cells
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[info exists before($name)] && [lrange $before($name) 0 1] eq $now} {
            unset before($name)
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
        if {[info exists before($name)]} {
            foreach net_name [lindex $before($name) 2] {
                dict set changed $net_name 1
            }
            unset before($name)
        }
    }
    foreach name [array names before] {
        foreach net_name [lindex $before($name) 2] {
            dict set changed $net_name 1
        }
    }
    puts "eco: [array size before] cells removed"

    # Route every net globally again
    # An incremental route of the changed nets alone stopped on overflow at global route
    # (GRT-0116, signoff-7), where a full route with rip-up iterations converged. The make rule
    # fails on any overflow left in the final congestion report.
    # The trunk's guides come from a route of its own.
    puts "eco: [dict size $changed] nets changed"
    foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $share
    }
    route_with_high_trunk $out/eco_congestion.rpt

    # Take the wires off every signal net
    # A detailed route on top of the old wires stopped at pins of untouched cells without an
    # access point (DRT-1231), at a new pin in each of three attempts that took the last one's
    # nets off as well (signoff-6). The router therefore routes every net again from its guide.
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: wires taken off $cleared nets"
    write_db $out/eco.odb
    exit
}

# Write the final database
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
save_image -width 1200 $out/final.png
