# Placement padding

# Pad every cell, and the pin-dense cells more where signal pins crowd
# Only bins whose signal pins exceed PIN_DENSE_LIMIT a square micrometre get the wider padding.
proc pad_cells {} {
    set_placement_padding -global -left $::env(DETAIL_PAD_SITES) -right $::env(DETAIL_PAD_SITES)
    set sites $::env(PIN_DENSE_PAD_SITES)
    set block [ord::get_db_block]
    set bin [expr {round($::env(PIN_DENSE_BIN_UM) * [$block getDbUnitsPerMicron])}]
    set bin_area [expr {double($::env(PIN_DENSE_BIN_UM)) ** 2}]

    # Count the signal pins in each bin
    set pins [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {![info exists signal($name)]} {
            set signal($name) 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal($name)
                }
            }
            set dense($name) 0
            foreach pattern $::env(PIN_DENSE_MASTERS) {
                if {[string match $pattern $name]} {
                    set dense($name) 1
                }
            }
        }
        lassign [$inst getLocation] x y
        set key "[expr {$x / $bin}] [expr {$y / $bin}]"
        dict incr pins $key $signal($name)
        if {$dense($name)} {
            dict lappend members $key $inst
        }
    }

    # Pad the pin-dense masters in the crowded bins
    set padded 0
    set crowded 0
    dict for {key count} $pins {
        if {$count / $bin_area <= $::env(PIN_DENSE_LIMIT) || ![dict exists $members $key]} {
            continue
        }
        incr crowded
        foreach inst [dict get $members $key] {
            dpl::set_padding_inst $inst $sites $sites
            incr padded
        }
    }
    puts "padding: $padded pin-dense cells in $crowded crowded bins, $sites sites each side"
}
