# ----------------------------------------------------------------------
# eco_extract.tcl                 Parasitics of the routed top for the ECO
# ----------------------------------------------------------------------
# One corner a session, with the kit's OpenRCX rules for that corner;
# also the slow corner of the last ECO's slew round (eco_final_slew.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# The kit's cut resistances, as sign-off extracts them. The session
# writes no database, and the extraction rewrites its wires.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
