# Constraints view of rdm in one mode and corner
set out $::env(FLOW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(CONSTRAINT_CORNER)
source flow/views_kit.tcl
read_db $out/final.odb
suppress_message STA 1212
read_view_corner $corner $out/views_kit

# Read the parasitics ahead of the constraints, as sign-off does
read_spef $out/views/rdm_$corner.spef

# Resolve the constraints
# The port budgets take their reference pin from the mean clock arrival at this corner, so
# each corner gets its own file.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $out/views/rdm_${mode}_$corner.sdc
