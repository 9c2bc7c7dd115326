# Timing ECO of the routed rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
source flow/padding.tcl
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
    # Read the routed wires' parasitics
    # They come from a session of their own, since extraction drops the router's patches from the
    # database that this stage writes. The nets that the repairs create have no parasitics until
    # sign-off extracts them, which the margins cover.
    read_spef -corner slow $out/routed.spef
    read_spef -corner fast $out/routed.spef

    # Report the routed timing
    puts "eco: routed timing"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Lock every placed cell, so that only new and resized cells move
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst [[$inst getMaster] getName]
        }
    }

    # Repair slew and capacitance, hold, then setup, on the extracted wires
    puts "eco: design repair"
    repair_design
    puts "eco: hold repair"
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5
    puts "eco: setup repair"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 50
    # Free the resized cells, which may now overlap a neighbour
    set resized 0
    foreach {inst master} $locked {
        if {[[$inst getMaster] getName] ne $master} {
            $inst setPlacementStatus PLACED
            incr resized
        }
    }
    puts "eco: $resized resized cells legalized with the new ones"
    pad_pin_dense_cells
    detailed_placement
    foreach {inst master} $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    report_design_area

    # Take the wires off every signal net
    # On a database that holds routes, the detailed router stopped at scan pins of unchanged flops
    # that it found without an access point (DRT-1231, route-3 and eco-1), whether or not their
    # nets had changed. flow/eco_route.tcl therefore routes the repaired design anew.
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
