# ==============================================================
# report_units.tcl  Failing setup endpoints grouped by unit
# ==============================================================

# UNITS_ODB, UNITS_SDC, UNITS_LIBS, UNITS_SET_RC and UNITS_REPORT come
# from the caller. A unit is the first level of the flat instance name,
# a part the first two levels.
foreach name {UNITS_ODB UNITS_SDC UNITS_LIBS UNITS_SET_RC UNITS_REPORT} {
  if {![info exists ::env($name)]} {
    puts "report_units: FAIL $name is not set"
    exit 1
  }
}
# UNITS_LIBS holds the flow's "NAME: files" line of the slow corner
set libraries {}
foreach line [split $::env(UNITS_LIBS) "\n"] {
  if {[regexp {^\s*[A-Z_]+:\s*(.*)$} $line -> files]} {
    lappend libraries {*}$files
  }
}
if {![llength $libraries]} {
  puts "report_units: FAIL no libraries in UNITS_LIBS"
  exit 1
}
foreach file [concat $::env(UNITS_ODB) $::env(UNITS_SDC) $libraries] {
  if {![file readable $file]} {
    puts "report_units: FAIL cannot read $file"
    exit 1
  }
}

foreach lib $libraries { read_liberty $lib }
read_db $::env(UNITS_ODB)
read_sdc $::env(UNITS_SDC)
source $::env(UNITS_SET_RC)
estimate_parasitics -placement

# Endpoints below zero
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set units {}
set parts {}
proc tally {table key slack} {
  upvar $table counts
  if {![dict exists $counts $key]} {
    dict set counts $key [list 0 0.0 0.0]
  }
  lassign [dict get $counts $key] endpoints worst total
  dict set counts $key [list [incr endpoints] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

foreach path $ends {
  set pin [get_full_name [$path pin]]
  set slack [sta::time_sta_ui [$path slack]]
  set levels [split [lindex [split $pin /] 0] .]
  if {[llength $levels] < 2} {
    set unit "(top)"
    set part "(top)"
  } else {
    set unit [lindex $levels 0]
    set part [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
    regsub {_[0-9]+$} $part {_*} part
  }
  tally units $unit $slack
  tally parts $part $slack
}

# Report
set report [open $::env(UNITS_REPORT) w]
proc table {stream title counts} {
  puts $stream $title
  puts $stream [format "%-36s %9s %10s %12s" unit endpoints "WNS ps" "TNS ps"]
  set rows {}
  dict for {key value} $counts { lappend rows [concat $key $value] }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row key endpoints worst total
    puts $stream [format "%-36s %9d %10.1f %12.1f" $key $endpoints $worst $total]
  }
  puts $stream ""
}
puts $report "Setup endpoints below zero, slow corner, placement parasitics"
puts $report "wns [sta::time_sta_ui [sta::worst_slack_cmd max]] tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] endpoints [llength $ends]"
puts $report ""
table $report "By unit" $units
table $report "By part" $parts
close $report

set stream [open $::env(UNITS_REPORT)]
puts [read $stream]
close $stream
