# Liberty view of rdm at one corner
set out $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
source flow/kit.tcl
read_db $out/final.odb
read_kit_corner $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Read the extracted parasitics
read_spef $out/views/rdm.spef

# Leave the port drivers out, since the timing model would count them into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y -remove [all_inputs]

write_timing_model -library_name rdm_$corner $out/views/rdm_$corner.lib
