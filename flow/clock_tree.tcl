# Core clock tree of rdm
#
# Every register of clk sits one driver below a tap: a clone of its clock gate, or a leaf
# buffer for the free registers. The drivers hang on a tree of equal depth whose nodes split
# the drivers into groups of equal count, so that every tap carries about the same load.
# The tree builder then builds only the fabric clock's tree (cts-6).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collect the sinks behind a net, through any buffers that repair added
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match {BUF*} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend sinks {*}[clock_sinks $output]
            lappend ::old_clock_buffers $inst $output
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Strip the buffers that repair added on a clock net, and put its sinks back on the net
proc flatten_clock_net {net} {
    set ::old_clock_buffers {}
    set sinks [clock_sinks $net]
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach {inst output} $::old_clock_buffers {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $sinks {
        $iterm connect $net
    }
    puts "cts: [$net getName] has [llength $sinks] sinks, [expr {[llength $::old_clock_buffers] / 2}] old buffers removed"
    return $sinks
}

# Pair a pin with its instance's location
proc located {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $iterm $x $y]
}

# Find the mean location of located pins
proc centroid {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Split located pins into two halves of equal count across their longer side
proc bisect {items} {
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $items] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Cut located pins into groups of at most a size and a span
# A single pin is kept whatever its span, so that a port register far from its group gets its own clone.
proc leaf_groups {items size span} {
    set count [llength $items]
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$count <= 1 || ($count <= $size && $extent <= $span)} {
        return [list $items]
    }
    lassign [bisect $items] first second
    return [concat [leaf_groups $first $size $span] [leaf_groups $second $size $span]]
}

# Place a clock cell at a location, driven from a net, and give it a new output net
proc place_clock_cell {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Flatten the fabric clock and every gated clock
flatten_clock_net [$block findNet hclk]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            flatten_clock_net $gated
        }
    }
}
set clock_net [$block findNet clk]
flatten_clock_net $clock_net

# Clone each clock gate for every local group of its registers
# Each clone takes the gate's clock, enable and test enable, and sits amid its group. The
# wrapper's ICGx1 is upsized on the way, since it would drive its group slowly.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set leaf_size $::env(CLOCK_LEAF_SIZE)
set leaf_span [expr {int($::env(CLOCK_LEAF_SPAN_UM) * $dbu)}]
set clone_count 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set registers {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers [located $iterm]
        }
    }
    set groups [leaf_groups $registers $leaf_size $leaf_span]
    $gate setLocation {*}[centroid [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        set name "[$gate getName]_clone_$index"
        set clone [odb::dbInst_create $block $gate_master $name]
        $clone setLocation {*}[centroid $group]
        $clone setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        incr index
        incr clone_count
    }
}
puts "cts: [llength $gates] clock gates, $clone_count clones for local groups"

# Drive each local group of free registers from a leaf buffer
# The buffer stands in for the gate that the gated registers have, so that both take the
# same number of stages below the tap.
set leaf_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
set drivers {}
set free {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend drivers [located $iterm]
    } else {
        lappend free [located $iterm]
    }
}
set leaf_count 0
foreach group [leaf_groups $free $leaf_size $leaf_span] {
    lassign [centroid $group] x y
    foreach item $group {
        [lindex $item 0] disconnect
    }
    set net [place_clock_cell $leaf_master "clock_leaf_$leaf_count" $x $y $clock_net]
    foreach item $group {
        [lindex $item 0] connect $net
    }
    lappend drivers [list [[$block findInst "clock_leaf_$leaf_count"] findITerm A] $x $y]
    incr leaf_count
}
foreach item $drivers {
    [lindex $item 0] disconnect
}
puts "cts: $leaf_count leaf buffers, [llength $drivers] drivers below the taps"

# Split located pins into a power of two of groups of equal count
proc split_groups {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set groups {}
    foreach half [bisect $items] {
        lappend groups {*}[split_groups $half [expr {$count / 2}]]
    }
    return $groups
}

# Build the tree of equal depth over the drivers
# Each node stands at the centre of its drivers and splits them into as many groups of equal
# count as its level's fanout, so that every tap carries about the same load.
set node_master [$db findMaster $::env(CLOCK_NODE_BUFFER)]
set ::node_count 0
set ::taps {}
set ::trunk_nets {}
set ::trunk_levels $::env(CLOCK_TRUNK_LEVELS)
proc build_node {items fanouts input {level 1}} {
    lassign [centroid $items] x y
    set net [place_clock_cell $::node_master "clock_node_$::node_count" $x $y $input]
    incr ::node_count
    if {$level <= $::trunk_levels} {
        lappend ::trunk_nets $net
    }
    if {![llength $fanouts]} {
        foreach item $items {
            [lindex $item 0] connect $net
        }
        lappend ::taps [list $net $x $y [llength $items]]
        return
    }
    foreach group [split_groups $items [lindex $fanouts 0]] {
        build_node $group [lrange $fanouts 1 end] $net [expr {$level + 1}]
    }
}

# Drive the root from the port, with repeaters on the way
# The nets from the port buffer down to tree level CLOCK_TRUNK_LEVELS form the trunk, which
# flow/cts.tcl routes wide. A repeat distance of 0 puts no repeater on the way.
set core [$block getCoreArea]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set x [expr {max([$core xMin], min([$core xMax], $port_x))}]
set y [expr {max([$core yMin], min([$core yMax], $port_y))}]
lassign [centroid $drivers] root_x root_y
set net [place_clock_cell $node_master "clock_node_$::node_count" $x $y $clock_net]
lappend ::trunk_nets $net
incr ::node_count
set repeat [expr {int($::env(CLOCK_TRUNK_REPEAT_UM) * $dbu)}]
set steps [expr {$repeat > 0 ? (abs($root_x - $x) + abs($root_y - $y)) / $repeat : 0}]
for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set net [place_clock_cell $node_master "clock_node_$::node_count" \
        [expr {int($x + ($root_x - $x) * $fraction)}] [expr {int($y + ($root_y - $y) * $fraction)}] $net]
    lappend ::trunk_nets $net
    incr ::node_count
}
build_node $drivers $::env(CLOCK_TREE_FANOUTS) $net
set loads [lsort -integer [lmap tap $::taps {lindex $tap 3}]]
puts "cts: $::node_count tree buffers, [llength $::taps] taps with [lindex $loads 0] to [lindex $loads end] drivers"
puts "cts: [llength $::trunk_nets] trunk nets, down to level $::trunk_levels below the port buffer"

# Find the tap nearest to a location
proc nearest_tap {x y} {
    set best ""
    set best_distance ""
    foreach tap $::taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
