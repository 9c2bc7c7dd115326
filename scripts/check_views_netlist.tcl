# Netlist, parasitics and constraints of rdm in OpenSTA
set views $::env(VIEWS_DIR)
set check $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set facts {}

# Run a command and return what it reports
proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# Read the kit's views of the corner, with the clock gates mended as for the views
puts "check_views_netlist: reading the kit at $corner"
suppress_msg 1212
source flow/views_kit.tcl
read_view_corner $corner $check/kit

# Read and link the netlist
puts "check_views_netlist: reading $views/rdm.v"
set text [captured read_verilog $views/rdm.v]
append text [captured link_design rdm]
set physical 0
set unknown 0
foreach {line cell} [regexp -all -inline {module (\S+) not found} $text] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        incr physical
    } else {
        incr unknown
        puts "check_views_netlist: $cell has no timing view"
    }
}
lappend facts "instances [llength [get_cells *]]" "unknown_cells $unknown"
puts "check_views_netlist: [llength [get_cells *]] instances, $physical fill, decap and tap masters without a timing view"

# Read the parasitics
puts "check_views_netlist: reading $views/rdm_$corner.spef"
set text [captured read_spef $views/rdm_$corner.spef]
set warnings [regexp -all -line {^Warning} $text]
set text [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no parasitic annotation report"
}

# Count the unannotated drivers that have loads
# Unread inputs and the outputs of dead buffers carry no wire, and sign-off leaves them out too.
set loaded 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
        puts "check_views_netlist: $name drives loads without parasitics"
    }
}
lappend facts "spef_warnings $warnings" "unannotated_loaded $loaded"
puts "check_views_netlist: $warnings warnings, $unannotated drivers without parasitics, $loaded of them with loads"

# Read the constraints
puts "check_views_netlist: reading $views/rdm_${mode}_$corner.sdc"
set text [captured read_sdc $views/rdm_${mode}_$corner.sdc]
set warnings [regexp -all -line {^Warning} $text]
set text [captured check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
set unconstrained [regexp -all -line {^\s+\S} $text]
lappend facts "sdc_warnings $warnings" "setup_problems $unconstrained"
puts "check_views_netlist: $warnings warnings, $unconstrained pins in check_setup"
if {$unconstrained} {
    puts $text
}

# Report the worst slack of each kind
foreach side {max min} kind {setup hold} {
    set text [captured report_worst_slack -$side -digits 1]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "no $kind slack reported"
    }
    lappend facts "${kind}_slack $slack"
    puts "check_views_netlist: worst $kind slack $slack ps in $mode at $corner"
}

# Time the compared ports in the functional mode
if {$mode eq "func"} {
    source scripts/check_views_ports.tcl
    set facts [concat $facts [port_timing]]
    puts "check_views_netlist: timed the compared ports"
}

# Write the facts and the figures
set handle [open $check/netlist_${mode}_$corner.txt w]
puts $handle [join $facts \n]
close $handle
puts "check_views_netlist: wrote $check/netlist_${mode}_$corner.txt"
