# ----------------------------------------------------------------------
# eco_extract.tcl                 Parasitics of the routed top for the ECO
# ----------------------------------------------------------------------
# One corner a session, with the kit's OpenRCX rules for that corner
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design $::env(ECO_INPUT) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
