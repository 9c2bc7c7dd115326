# Netlist with supply pins of rdm in OpenROAD
set views $::env(VIEWS_DIR)
set check $::env(CHECK_DIR)
set kit $::env(KIT_DIR)

# Read the kit's abstracts
read_lef $kit/asap7_tech.lef
foreach lef [lsort [glob $kit/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
read_lef $kit/fakeram_256x128.lef
read_lef $kit/fakeram7_128x64.lef

# Read and link the netlist
# Only the abstracts are read, so the warnings on masters without Liberty are left out.
suppress_message ORD 2011
puts "check_views_supply: reading $views/rdm_pg.v"
read_verilog $views/rdm_pg.v
link_design rdm

# Count the supply pins by the net that they are on
set block [ord::get_db_block]
set counts [dict create VDD 0 VSS 0 other 0 none 0]
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            dict incr counts none
        } elseif {[$net getName] eq [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            dict incr counts [$net getName]
        } else {
            dict incr counts other
        }
    }
}
set instances [llength [$block getInsts]]
puts "check_views_supply: $instances instances, supply pins on VDD [dict get $counts VDD], on VSS [dict get $counts VSS],\
    on another net [dict get $counts other], on none [dict get $counts none]"

# Write the facts
set handle [open $check/supply.txt w]
puts $handle "instances $instances"
dict for {net count} $counts {
    puts $handle "supply_pins $net $count"
}
close $handle
puts "check_views_supply: wrote $check/supply.txt"
