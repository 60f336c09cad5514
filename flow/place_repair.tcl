# ==============================================================
# place_repair.tcl  Setup repair after detailed placement
# ==============================================================

# The stock placement step sizes and buffers only for slew, load and
# fanout. Placed timing is judged after setup repair, so long operand
# nets get their buffer trees here rather than after the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 50

detailed_placement
optimize_mirroring
utl::info FLW 961 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_repair.rpt w]
puts $report "Setup after placement repair, slow corner, estimated wires"
puts $report "wns [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $report "tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
close $report
report_worst_slack -max
report_tns
