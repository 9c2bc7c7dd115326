# Core clock trunk and tap grid

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set trunk_levels $::env(CLOCK_TRUNK_LEVELS)
set trunk_repeat [expr {int($::env(CLOCK_TRUNK_REPEAT_UM) * [$block getDbUnitsPerMicron])}]
set ::trunk_count 0
set ::clock_taps {}

# Place one trunk buffer and give it a new output net
proc place_trunk_buffer {master x y input} {
    set block [ord::get_db_block]
    set name "clock_trunk_$::trunk_count"
    incr ::trunk_count
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Split a region into four and drive each quarter from its centre
proc build_quad_tree {master input x0 y0 x1 y1 level} {
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set net [place_trunk_buffer $master $cx $cy $input]
    if {$level == 0} {
        lappend ::clock_taps [list $net $x0 $y0 $x1 $y1]
        return
    }
    foreach {ax0 ay0 ax1 ay1} [list $x0 $y0 $cx $cy  $cx $y0 $x1 $cy  $x0 $cy $cx $y1  $cx $cy $x1 $y1] {
        build_quad_tree $master $net $ax0 $ay0 $ax1 $ay1 [expr {$level - 1}]
    }
}

# Collect the sinks behind the port, through any buffers that repair added
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match {BUF*} $name]} {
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

# Flatten the fabric clock and every gated clock
flatten_clock_net [$block findNet hclk]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            flatten_clock_net $gated
        }
    }
}

# Free the core clock's sinks for the taps
set clock_net [$block findNet clk]
set sinks [flatten_clock_net $clock_net]
foreach iterm $sinks {
    $iterm disconnect
}

# Drive the trunk from the port to the core's centre, with repeaters on the way
set core [$block getCoreArea]
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set x [expr {max([$core xMin], min([$core xMax], $port_x))}]
set y [expr {max([$core yMin], min([$core yMax], $port_y))}]
set net [place_trunk_buffer $trunk_master $x $y $clock_net]
set length [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
set steps [expr {int($length / $trunk_repeat)}]
for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set net [place_trunk_buffer $trunk_master \
        [expr {int($x + ($centre_x - $x) * $fraction)}] [expr {int($y + ($centre_y - $y) * $fraction)}] $net]
}

# Build the quad tree over the core
build_quad_tree $trunk_master $net [$core xMin] [$core yMin] [$core xMax] [$core yMax] $trunk_levels
puts "cts: $::trunk_count trunk buffers, [llength $::clock_taps] taps"

# Find the tap of the region that holds an instance
proc region_tap {inst} {
    lassign [$inst getLocation] x y
    foreach tap $::clock_taps {
        lassign $tap net x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $net
        }
    }
    error "cts: [$inst getName] lies in no tap region"
}

# Upsize the clock gates
# The wrapper's ICGx1 would drive its tree's root buffer and long wires slowly, and every gated
# register would arrive late.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Hang each register on the tap of its region
# A clock gate is kept off until the trees are built, and then hangs on the tap itself,
# one level above the registers, so that the gate and its own tree take the place of the
# builder's first levels. The builder moves a gate towards its registers, so its tap is
# chosen only then.
set ::gate_clocks {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend ::gate_clocks [$inst getName]
    } else {
        $iterm connect [region_tap $inst]
    }
}

# Legalize the trunk and fix it in place
detailed_placement
for {set index 0} {$index < $::trunk_count} {incr index} {
    [$block findInst "clock_trunk_$index"] setPlacementStatus FIRM
}

# List the nets for the tree builder: every tap, every gated clock, and the fabric clock
# The gated clocks are renamed first, because the builder's net list cannot carry the
# escaped brackets of hierarchical names.
set ::tree_nets {}
foreach tap $::clock_taps {
    lappend ::tree_nets [[lindex $tap 0] getName]
}
set gated_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            $gated rename "gated_clock_$gated_count"
            lappend ::tree_nets "gated_clock_$gated_count"
            incr gated_count
        }
    }
}
lappend ::tree_nets hclk
