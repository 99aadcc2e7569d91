# -----------------------------------------------------------------------------
# eco_extract.tcl  Routed parasitics for the ECO
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_DIR)/scripts/final_layer_rc.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_extract.spef
