# ==============================================================
# eco_extract.tcl  Parasitics of the patched, routed database
# ==============================================================

# Extraction drops the router's patches from the database in memory,
# so it runs in a session of its own and writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_DB) 5_eco_start.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
