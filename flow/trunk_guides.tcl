# Trunk guides on M5 and above
# Global route keeps either every upper clock net off M4 or none of them. With the taps kept off
# M4 as well, the signals detoured and setup on the first global route fell from -98.0 to
# -261.5 ps (run grt-10). A wide trunk on M4, though, dropped to M2 under every M5 strap pair once
# routed in detail (signoff-7). The trunk's guides therefore come from a route of their own with the clock from
# TRUNK_MIN_LAYER, and replace the trunk's guides of the full route. Only the detailed router
# reads them; the stage's own parasitics still come from the full route.

# List the trunk nets
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            lappend nets $net
        }
    }
    return $nets
}

# Note every guide of the trunk nets
proc save_trunk_guides {} {
    set saved {}
    foreach net [trunk_nets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list $net [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm]]
        }
    }
    return $saved
}

# Put noted guides back in place of the trunk's present ones
proc restore_trunk_guides {saved} {
    foreach net [trunk_nets] {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
    foreach entry $saved {
        lassign $entry net layer via x0 y0 x1 y1 congested to_term
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $to_term
    }
    return [llength $saved]
}

# Route globally with the trunk on M5 and above
# The trunk is routed alone first. Global route skips special nets, so every other signal and
# clock net is marked special for that route and cleared afterwards.
proc route_with_high_trunk {report} {
    set trunk [trunk_nets]
    set skipped {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || $net in $trunk} {
            continue
        }
        $net setSpecial
        lappend skipped $net
    }
    set signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $signal -clock $::env(TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -congestion_report_file [file rootname $report]_trunk.rpt -allow_congestion
    set saved [save_trunk_guides]
    foreach net $skipped {
        $net clearSpecial
    }

    # Route every net with the clock from MIN_CLOCK_LAYER
    set_routing_layers -signal $signal -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -congestion_report_file $report -allow_congestion -verbose
    set count [restore_trunk_guides $saved]
    puts "trunk: $count guides of [llength $trunk] trunk nets from the route from $::env(TRUNK_MIN_LAYER)"
}
