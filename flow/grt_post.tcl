# ==============================================================
# grt_post.tcl  Release held sinks, report clock slew
# ==============================================================

prach_release_tree_sinks
prach_report_clock_slew 10
