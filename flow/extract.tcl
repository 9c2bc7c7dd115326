# Parasitic extraction of rdm
set out $::env(FLOW_DIR)
source flow/kit.tcl
read_db $out/$::env(EXTRACT_DB).odb
read_kit_corner SS

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/$::env(EXTRACT_DB).spef
