# Route of the repaired rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
read_db $out/eco.odb
read_kit_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]

# Note the time of each step
proc step {name} {
    puts "eco_route: $name at [clock format [clock seconds] -format %H:%M:%S]"
}

# Route signals on M2 to M7 and the clock from M4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take the wires off the nets of pins without an access point
# On a routed database the detailed router can find pins of unchanged cells without an access
# point (DRT-1231, eco-1). scripts/eco_route.sh lists them from an earlier attempt, and their
# nets are routed again with the changed ones. Their guides stay in the database.
set listed $out/eco_access_pins.txt
if {[file exists $listed]} {
    set handle [open $listed]
    set cleared 0
    foreach pin [split [string trim [read $handle]] "\n"] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_route: pin $pin is not in the design"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    close $handle
    puts "eco_route: wires taken off $cleared nets of pins without access"
}

# Route in detail
# The nets that kept their wires stay as they are, and the router works where the repair
# changed the design. The database already holds the V9 via that flow/route.tcl gives the kit.
step "detailed route"
detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# Fill the rows
step "fill"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $out/eco_antennas.txt
report_design_area

# Write the final database
step "write"
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
save_image -width 1200 $out/final.png
