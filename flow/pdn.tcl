# Power grid of rdm
set out $::env(FLOW_DIR)
read_db $out/floorplan.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid with a ring in the core margin
# M7 straps reach the north and south edges, and the ring's M7 sides run along the west and east
# edges and join the M6 strap ends, so the block has M7 pins on every edge.
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_ring -grid core -layers {M6 M7} -widths {0.544 0.544} -spacings {0.32 0.32} \
    -core_offsets {0.16 0.16} -extend_to_boundary
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# Keep M6 and M7 straps on under 24% of their tracks.
# A 0.544 um strap and its spacing take 10 tracks of 0.064 um, and a pair repeats every 84 tracks.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.2 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.2 -extend_to_boundary

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space V6 cuts 46 nm apart, as the deck wants, where pdngen would put them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grid from their M4 rails up to M6
# The core straps stop at this grid's halo. At 1.0 um, the placement halo, the M5 straps ended just
# below the first rail above each bank, so that rail had no stack for 21.6 um and clock_node_72 on it
# took signoff-3's worst VSS drop. At 0.5 um the straps reach the rails next to the banks.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build the grid
# SRAM straps that end on a rail's tip get no via there, and pdngen warns of each one.
suppress_message PDN 110
pdngen

# Check every supply pin and net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "pdn: $unconnected supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "pdn: every supply pin is connected and both grids pass check_power_grid"

# Measure the strap share of M6 and M7 tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $out/pdn_share.txt w]
puts $report "Power strap share of routing tracks across the core"
foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
    set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
    set tracks [expr {($high - $low) / $pitch}]

    # Count the tracks that a strap covers or crowds
    set blocked {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
                set from [expr {$vertical ? [$box xMin] : [$box yMin]}]
                set to [expr {$vertical ? [$box xMax] : [$box yMax]}]
                set first [expr {int(ceil(double($from - $spacing - $width / 2 - $low) / $pitch))}]
                set last [expr {int(floor(double($to + $spacing + $width / 2 - $low) / $pitch))}]
                for {set track [expr {max($first, 0)}]} {$track <= $last && $track < $tracks} {incr track} {
                    dict set blocked $track 1
                }
            }
        }
    }
    set share [expr {100.0 * [dict size $blocked] / $tracks}]
    puts $report [format "%s  %d of %d tracks  %.1f%%" $layer_name [dict size $blocked] $tracks $share]
    puts [format "pdn: %s straps take %.1f%% of the tracks" $layer_name $share]
    if {$share > $::env(STRAP_SHARE_MAX)} {
        error "pdn: $layer_name straps take more than $::env(STRAP_SHARE_MAX)% of the tracks"
    }
}
close $report

write_db $out/pdn.odb
