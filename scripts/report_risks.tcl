# ==============================================================
# report_risks.tcl  Worst paths of the requirements' known risks
# ==============================================================

# make report-risks passes RISKS_ODB, RISKS_SPEF (empty for placement
# estimates), RISKS_LIBS (the slow corner), RISKS_SDC and RISKS_SET_RC.
foreach name {RISKS_ODB RISKS_LIBS RISKS_SDC RISKS_SET_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

read_db $::env(RISKS_ODB)
# RISKS_LIBS holds the flow's "NAME: files" line of the slow corner
set libraries {}
foreach line [split $::env(RISKS_LIBS) "\n"] {
  if {[regexp {^\w+:\s*(.*)$} $line -> files]} {
    lappend libraries {*}$files
  }
}
if {![llength $libraries]} { error "no Liberty files in RISKS_LIBS" }
suppress_message STA 1212
suppress_message STA 1010
foreach lib $libraries {
  read_liberty $lib
}
source $::env(RISKS_SET_RC)
set ::clock_tree_built 1
read_sdc $::env(RISKS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(RISKS_SPEF)] && $::env(RISKS_SPEF) ne ""} {
  read_spef $::env(RISKS_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]

proc worst_from {pins} {
  set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no path from [get_full_name [lindex $pins 0]]" }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc data_inputs {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_to {pins} {
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no path to [get_full_name [lindex $pins 0]]" }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

puts "Known risks, setup at the slow corner, $parasitics"
puts ""

# --------------------------------------------------------------
# Bin-buffer words read from two macros
# --------------------------------------------------------------

# Each word is read from two macros side by side; the farther one of a
# pair gives the worse path into the correlator.
puts [format "%-52s %9s %9s  %s" "Bin-buffer macro" "In (ps)" "Out (ps)" "Worst output endpoint"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_bins.pairs* $name] || ![[$inst getMaster] isBlock]} continue
  lassign [worst_to [data_inputs $name]] in_slack startpoint
  lassign [worst_from [get_pins -of_objects [get_cells $name] -filter "direction==output"]] slack endpoint
  puts [format "%-52s %9.1f %9.1f  %s" $name $in_slack $slack $endpoint]
}
puts ""

# --------------------------------------------------------------
# Delay-line macros into the butterflies
# --------------------------------------------------------------

puts [format "%-52s %9s %9s  %s" "Delay-line macro" "In (ps)" "Out (ps)" "Worst output endpoint"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *delay_line.macros* $name] || ![[$inst getMaster] isBlock]} continue
  lassign [worst_to [data_inputs $name]] in_slack startpoint
  lassign [worst_from [get_pins -of_objects [get_cells $name] -filter "direction==output"]] slack endpoint
  puts [format "%-52s %9.1f %9.1f  %s" $name $in_slack $slack $endpoint]
}
puts ""

# --------------------------------------------------------------
# Root clock gates
# --------------------------------------------------------------

puts [format "%-52s %9s  %s" "Root gate enable" "Slack (ps)" "Startpoint"]
foreach gate {long_path_gate short_path_gate tail_gate accumulator_gate detector_gate config_gate} {
  lassign [worst_to [get_pins $gate.icg/ENA]] slack startpoint
  puts [format "%-52s %9.1f  %s" $gate.icg/ENA $slack $startpoint]
}
