# Hand-off views of rdm
set out $::env(FLOW_DIR)
set views $out/views
file mkdir $views
source flow/kit.tcl
read_db $out/final.odb
read_kit_corner SS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/rdm.lef
write_verilog $views/rdm.v

# Extract and write parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/rdm.spef

# Copy the constraints
file copy -force $::env(SDC_FILE) $views/rdm.sdc
