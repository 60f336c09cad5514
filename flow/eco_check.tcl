# ==============================================================
# eco_check.tcl  Slew of the ECO's database, on its own extraction
# ==============================================================

# Runs after eco.tcl, in a session of its own (extraction drops the
# router's patches from the database in memory, and this session writes
# no database). The ECO judges its slew repair on the parasitics of the
# wires before it; the nets it changed are routed again afterwards, so
# only a fresh extraction shows their slew. On run 17's final database
# this extraction gave the same worst slews as the sign-off's, at both
# corners. The stage fails on any pin over the kit's 320 ps limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_check.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_check.spef
}

proc count_violators {limit file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

set near [count_violators 304.0 $::env(REPORTS_DIR)/5_4_eco_check_near.rpt]
# PRACH_ECO_CHECK_LIMIT lowers the limit, to see the check fail on a
# database that meets it
set check_limit 320.0
if {[info exists ::env(PRACH_ECO_CHECK_LIMIT)]} {
  set check_limit $::env(PRACH_ECO_CHECK_LIMIT)
}
set over [count_violators $check_limit $::env(REPORTS_DIR)/5_4_eco_check_over.rpt]
utl::info FLW 994 "After the ECO: [llength $near] pins within 5% of the 320 ps slew limit, [llength $over] over $check_limit ps"
if {[llength $over]} {
  utl::error FLW 995 "[llength $over] pins over $check_limit ps of slew after the ECO: [lrange $over 0 9]"
}
