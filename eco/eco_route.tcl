# ==============================================================
# eco_route.tcl  Detailed routing of the nets the patch changed
# ==============================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_start.sdc
source [file join [file dirname [file normalize [info script]]] route_changed.tcl]

set stream [open $::env(RESULTS_DIR)/5_eco_touched.txt]
set names [split [string trim [read $stream]] "\n"]
close $stream

# The patch's new cells, over which held wires are routed again
set added {}
set stream [open $::env(RESULTS_DIR)/5_eco_changes.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  # Names keep their escapes, so the line is cut, not read as a list
  if {[string match "added *" $line]} {
    lappend added [string range $line 6 end]
  }
}
close $stream

eco_route_changed $names $::env(RESULTS_DIR)/eco_route $added
orfs_write_db $::env(RESULTS_DIR)/5_eco_routed.odb
