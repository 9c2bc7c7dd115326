# Liberty view of rdm at one corner
set out $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
source flow/views_kit.tcl
read_db $out/final.odb
suppress_message STA 1212
read_view_corner $corner $out/views_kit

# Read the parasitics ahead of the constraints, as sign-off does
read_spef $out/views/rdm_$corner.spef

# Constrain the functional mode
# With VIEW_CORNER set, the constraints leave the input drivers out, since the timing model
# would count them into every arc. The model takes each output's load as a table axis, so the
# constraints' load does not enter it either.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write the model
# write_timing_model leaves the derates out and gives each output one clock-to-output table,
# which serves the earliest arrival as well as the latest (run views-1).
set lib $out/views/rdm_$corner.lib
write_timing_model -library_name rdm_$corner $lib

# Mark the supplies as supply pins
# write_timing_model lists VDD and VSS as signal inputs, which a reader would time as data ports.
set handle [open $lib]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    error "views: $lib has no nominal voltage"
}
set changes [regsub {(nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" text]
foreach {pin type} {VDD primary_power VSS primary_ground} {
    incr changes [regsub "pin\\(\"$pin\"\\) \\{\[^\}\]*\\}" $text \
        "pg_pin ($pin) {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]
}
if {$changes != 3} {
    error "views: $lib lacks the supply pins or the nominal voltage"
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
