# Hand-off views of rdm
set out $::env(FLOW_DIR)
set views $out/views
file mkdir $views
read_db $out/final.odb

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/rdm.lef

# Write the netlists
# The second one carries every cell's supply pins, for LVS at the chip level.
write_verilog $views/rdm.v
write_verilog -include_pwr_gnd $views/rdm_pg.v

# Check the via resistances
# Sign-off extracts with the kit's via resistances from setRC.tcl, which the flow's stages
# store in the database. The kit's technology LEF gives none.
set tech [ord::get_db_tech]
foreach cut {V1 V2 V3 V4 V5 V6} {
    if {[[$tech findLayer $cut] getResistance] <= 0} {
        error "views: $cut has no resistance in the database"
    }
}

# Extract as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/rdm.spef

# Name the extraction for each corner
# The kit's rules hold a single corner (model index 0), so sign-off times SS, TT and FF on
# the same parasitics. Each corner's file is a hard link to the one extraction.
foreach corner {SS TT FF} {
    file delete $views/rdm_$corner.spef
    file link -hard $views/rdm_$corner.spef $views/rdm.spef
}
