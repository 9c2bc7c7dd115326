# Static IR drop of rdm at placement
set out $::env(FLOW_DIR)
source flow/kit.tcl
read_db $out/placed.odb

# Connect the supply pins of cells that placement repair added
# Buffers from repair_design and repair_timing have no supply net until the route stage connects
# them, and the solver would leave their power out (ir-2).
global_connect

# Read the typical views and estimate the wires
read_kit_corner TT
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement

# Set supply voltages
set volts $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Give the SRAMs their assumed power
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SOFT_BANK_MW) * 1e-3}] }
        fakeram7_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(DESCRIPTOR_MW) * 1e-3}] }
    }
}

# Feed each net only at its M7 strap ends
# The solver feeds a net over every block pin, and the M7 straps are pins over their whole length.
# Each net's pins are therefore redrawn as supply wires, and new pins mark the feed points: the ends
# of every M7 strap on the north and south edges, and on the west and east edges the points where
# M6 straps meet the ring's M7 sides.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set feed_depth [expr {$dbu / 2}]
set report [open $out/ir.txt w]
puts $report "Static IR drop at placement, TT, $volts V"
set worst_pct 0.0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set feeds {}

    # Redraw the pins as wires and find feed points
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            if {$layer ne $m7} continue
            if {[$box yMin] <= [$die yMin]} {
                lappend feeds [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $feed_depth}]]
            }
            if {[$box yMax] >= [$die yMax]} {
                lappend feeds [list [$box xMin] [expr {[$box yMax] - $feed_depth}] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }

    # Find the ring's M7 sides and the M6 strap ends on them
    set sides {}
    set rows {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] eq $m7 && [$box getWireShapeType] eq "RING"
                    && [$box getDY] > [$box getDX] && [$box getDY] > [$die dy] / 2} {
                lappend sides [list [$box xMin] [$box xMax]]
            }
            if {[$box getTechLayer] eq $m6 && [$box getWireShapeType] eq "STRIPE"} {
                lappend rows [list [$box yMin] [$box yMax]]
            }
        }
    }
    foreach side $sides {
        foreach row [lsort -unique $rows] {
            lappend feeds [list [lindex $side 0] [lindex $row 0] [lindex $side 1] [lindex $row 1]]
        }
    }

    # Mark the feed points as the net's pins
    set pin [odb::dbBPin_create $term]
    foreach feed [lsort -unique $feeds] {
        odb::dbBox_create $pin $m7 {*}$feed
    }
    $pin setPlacementStatus FIRM
    puts "ir: $net_name is fed at [llength [lsort -unique $feeds]] points on M7"

    # Solve and find the worst drop
    set voltages $out/ir_$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $voltages
    set nominal [expr {$net_name eq "VDD" ? $volts : 0.0}]
    set worst 0.0
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {[string is double -strict $voltage]} {
            set worst [expr {max($worst, abs($voltage - $nominal))}]
        }
    }
    close $handle
    set pct [expr {100.0 * $worst / $volts}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts $report [format "%s  %.2f mV  %.2f%% of %s V" $net_name [expr {$worst * 1e3}] $pct $volts]
    puts [format "ir: %s drops %.2f mV, %.2f%% of %s V" $net_name [expr {$worst * 1e3}] $pct $volts]
}
puts $report [format "limit  %s%%" $::env(IR_LIMIT_PCT)]
close $report
# Compare with the limit
# The feed here is the strap ends only, which no 25% grid holds within the limit (ir-2). The
# chip feeds the block through bumps on its M7 straps, and sign-off's ir check judges the
# drop with them, so this estimate is a design aid and does not stop the flow.
if {$worst_pct > $::env(IR_LIMIT_PCT)} {
    puts [format "ir: edge feed drops %.2f%%, over the %s%% limit that the bump feed must meet" $worst_pct $::env(IR_LIMIT_PCT)]
} else {
    puts [format "ir: edge feed drops %.2f%%, within the %s%% limit" $worst_pct $::env(IR_LIMIT_PCT)]
}
