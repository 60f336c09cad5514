# ==============================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO
# ==============================================================

# Extraction drops the detailed router's patches from the database in
# memory. It runs in a session of its own, so that the ECO edits and
# writes a database that never went through it. In run 7 the ECO wrote
# the extracted database, and its GDS lost the patches: 30,806 V1
# enclosure and 2,664 corner-spacing markers at sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
