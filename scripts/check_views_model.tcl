# LEF and Liberty views of rdm in a one-instance top
set views $::env(VIEWS_DIR)
set check $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set kit $::env(KIT_DIR)
set facts {}

# Read the abstract
puts "check_views_model: reading $views/rdm.lef"
read_lef $kit/asap7_tech.lef
read_lef $views/rdm.lef
set master [[ord::get_db] findMaster rdm]
if {$master eq "NULL"} {
    error "rdm.lef holds no macro rdm"
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
lappend facts [format "size %.3f %.3f" [expr {$width / double($microns)}] [expr {$height / double($microns)}]]

# Count signal pins by edge and layer, and the full-height M7 straps of each supply
set straps [dict create VDD 0 VSS 0]
set pins [dict create]
foreach term [$master getMTerms] {
    set name [$term getName]
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                if {$layer eq "M7" && [$box yMin] <= 0 && [$box yMax] >= $height} {
                    dict incr straps $name
                }
                continue
            }
            if {[$box xMin] == 0} {
                set edge west
            } elseif {[$box xMax] == $width} {
                set edge east
            } elseif {[$box yMin] == 0} {
                set edge south
            } elseif {[$box yMax] == $height} {
                set edge north
            } else {
                set edge inside
            }
            dict incr pins "$edge $layer"
        }
    }
}
foreach key [lsort [dict keys $pins]] {
    lappend facts "pins $key [dict get $pins $key]"
}
dict for {net count} $straps {
    lappend facts "straps $net M7 $count"
}

# List the obstructed routing layers
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[string match M* $layer] && $layer ni $blocked} {
        lappend blocked $layer
    }
}
lappend facts "obstructions [join [lsort $blocked] ,]"
puts "check_views_model: [$master getName] [lindex $facts 0], supply straps $straps, obstructions on [lsort $blocked]"

# Read the timing model and the driver of the constraints
puts "check_views_model: reading $views/rdm_$corner.lib"
read_liberty $views/rdm_$corner.lib
suppress_message ORD 2056
read_liberty [glob $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib]
set cell [get_lib_cells rdm_$corner/rdm]
if {$cell eq ""} {
    error "rdm_$corner.lib holds no cell rdm"
}

# List the model's signal pins with their directions
foreach port [get_lib_pins rdm_$corner/rdm/*] {
    set direction [get_property $port direction]
    if {![$port is_bus] && $direction ni {power ground}} {
        lappend facts "port [get_property $port name] $direction"
    }
}

# Link the top
read_verilog $check/top.v
link_design rdm_top
puts "check_views_model: linked rdm_top with [llength [get_pins block/*]] pins on its instance of rdm"

# Give the top the block's clocks, drivers and loads
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Time the compared ports from the clock edge at the clock port
source scripts/check_views_ports.tcl
foreach {port clock} $::compared_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $::compared_outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}
set timing [port_timing]
puts "check_views_model: timed [llength $timing] port figures at $corner"

# Write the facts and the figures
set handle [open $check/model_$corner.txt w]
puts $handle [join [concat $facts $timing] \n]
close $handle
puts "check_views_model: wrote $check/model_$corner.txt"
