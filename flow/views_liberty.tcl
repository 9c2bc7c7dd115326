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

# The constraints leave the port drivers out while VIEW_CORNER is set, since the timing model
# would count them into every arc.

write_timing_model -library_name rdm_$corner $out/views/rdm_$corner.lib
