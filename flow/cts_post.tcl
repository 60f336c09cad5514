# ==============================================================
# cts_post.tcl  Constraints on the built tree, then repair
# ==============================================================

# Port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree exists. The flow has unset
# SDC_FILE by now and passes the file as PRACH_FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(PRACH_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
