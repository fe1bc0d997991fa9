# Extraction of a routed database in a session of its own (openroad, through the flow's run
# target): EXTRACT_SOURCE.odb in the results folder to EXTRACT_SOURCE.spef, which the change
# stages (eco_route.tcl and eco_vt.tcl) read. Extraction in a session that then routed again left
# the router with over 580,000 violations in its first iteration (trial on run 25); without it, 7.
# The cut resistances (ohms) are those of the platform's RC settings.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(EXTRACT_SOURCE).odb 5_1_grt.sdc
dict for {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SOURCE).spef
