# ==============================================================
# report_shift_paths.tcl  Worst setup paths in scan shift
# ==============================================================

# make report-shift-paths passes SHIFT_ODB, SHIFT_SPEF, SHIFT_LIBS (the
# flow's "NAME: files" line of the slow corner), SHIFT_SDC, SHIFT_SET_RC
# and SHIFT_CHANGES (ECO change lists of "verb cell" lines, may be
# empty).

set path_count 10

proc fail {message} {
  puts "report_shift_paths: FAIL $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {file} {
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

proc ps {time} {
  return [sta::time_sta_ui $time]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return "-" }
  return [get_name $clock]
}

proc is_port {pin} {
  return [expr {![string match */* [get_full_name $pin]]}]
}

# Kind of path from its ends and its exception
proc path_kind {path start end} {
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [$path target_clk]]
  if {[$path is_path_delay]} {
    if {[is_port $start] || [is_port $end]} { return "port bound" }
    if {$start_clock ne $end_clock} { return "crossing bound $start_clock to $end_clock" }
    return "max delay bound"
  }
  if {[$path is_gated_clock]} { return "clock gate enable" }
  if {[$path is_output_delay]} { return "output port" }
  if {[is_port $start]} { return "input port" }
  set end_pin [get_property $end lib_pin_name]
  if {$end_pin eq "SI"} { return "scan chain hop" }
  if {$end_pin eq "SE"} { return "scan enable" }
  if {$start_clock ne $end_clock} { return "clock crossing" }
  return "register to register"
}

proc path_record {path group} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [ps [$path source_clk_latency]]
  set arrival [ps [$path data_arrival_time]]

  # The arrival the timer keeps at the endpoint includes the launch
  # latency that a bound without clock latency leaves out.
  set points [get_property $path points]
  set tag_arrival [get_property [lindex $points end] arrival]

  # Each cell with the wire into it, from one output to the next
  set cells {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {[is_port $pin] || [get_property $pin direction] ne "output"} continue
    set output_arrival [get_property $point arrival]
    set stage [expr {$previous eq "" ? 0.0 : $output_arrival - $previous}]
    set previous $output_arrival
    lappend cells [get_full_name [get_cells -of_objects $pin]] $stage
  }
  return [dict create slack [ps [$path slack]] group $group kind [path_kind $path $start $end] \
    start $start end $end start_clock [clock_name [get_property $path startpoint_clock]] \
    end_clock [clock_name [$path target_clk]] launch $launch data [expr {$arrival - $launch}] \
    capture [ps [$path target_clk_delay]] required [ps [$path data_required_time]] \
    ignored [expr {[$path is_path_delay] && $tag_arrival - $arrival > 0.5}] cells $cells]
}

proc run_report {} {
  upvar #0 path_count path_count

  # ------------------------------------------------------------
  # Inputs
  # ------------------------------------------------------------

  set odb_file [readable [required SHIFT_ODB]]
  set spef_file [readable [required SHIFT_SPEF]]
  set sdc_file [readable [required SHIFT_SDC]]
  set rc_files [required SHIFT_SET_RC]
  foreach file $rc_files { readable $file }

  set libraries {}
  foreach line [split [required SHIFT_LIBS] "\n"] {
    if {[regexp {^\s*\w+:\s*(.*)$} $line -> files]} {
      lappend libraries {*}$files
    }
  }
  if {![llength $libraries]} { error "no Liberty files in SHIFT_LIBS" }
  foreach file $libraries { readable $file }

  set changed [dict create]
  if {[info exists ::env(SHIFT_CHANGES)]} {
    foreach file [string trim $::env(SHIFT_CHANGES)] {
      set stream [open [readable $file] r]
      while {[gets $stream line] >= 0} {
        if {[llength $line] == 2} { dict set changed [lindex $line 1] [lindex $line 0] }
      }
      close $stream
    }
  }

  # ------------------------------------------------------------
  # Session at the slow corner
  # ------------------------------------------------------------

  suppress_message STA 1212
  suppress_message STA 1010
  read_db $odb_file
  if {[ord::get_db_block] eq "NULL"} { error "$odb_file holds no design" }
  foreach file $libraries { read_liberty $file }
  foreach file $rc_files { source $file }

  # The port budgets count from the registers' mean clock arrival,
  # which the constraints read only once the tree is built.
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef_file

  set periods {}
  foreach clock [all_clocks] {
    lappend periods "[get_name $clock] [format %.0f [get_property $clock period]] ps"
  }
  if {![llength $periods]} { error "no clock in $sdc_file" }

  # ------------------------------------------------------------
  # Worst paths over every group
  # ------------------------------------------------------------

  # The timer frees its paths at the next search, so each one is read
  # at once.
  set paths {}
  set group_worst {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set found [find_timing_paths -path_delay max -path_group [list $group] -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} continue
    lappend group_worst $group [ps [[lindex $found 0] slack]]
    foreach path $found {
      set record [path_record $path $group]
      lappend paths [list [dict get $record slack] $record]
    }
  }
  if {![llength $paths]} { error "no constrained setup path in $sdc_file" }
  set paths [lmap entry [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]] { lindex $entry 1 }]

  puts "Shift-mode setup at the slow corner, extracted parasitics"
  puts "Constraints $sdc_file, clocks [join $periods {, }]"
  puts ""
  puts "Worst slack by path group"
  foreach {group slack} $group_worst {
    puts [format "  %-14s %9.1f ps" $group $slack]
  }
  puts ""

  # A bound set with -ignore_clock_latency counts no clock latency, so
  # the capture column shows the tree's delay in parentheses there.
  puts "Worst $path_count setup paths, ps"
  puts [format "%3s %8s  %-12s %-28s %7s %8s %8s %9s  %s" "" "Slack" "Group" "Kind" "Launch" "Data" "Capture" \
    "Required" "Startpoint -> endpoint"]
  set kinds [dict create]
  set rank 0
  foreach record $paths {
    dict with record {
      dict incr kinds $kind
      set capture_text [expr {$ignored ? [format "(%.1f)" $capture] : [format "%.1f" $capture]}]
      puts [format "%3d %8.1f  %-12s %-28s %7.1f %8.1f %8s %9.1f  %s -> %s" [incr rank] $slack $group $kind \
        $launch $data $capture_text $required [get_full_name $start] [get_full_name $end]]
    }
  }
  puts "Launch is the latency counted at the start, data the rest of the arrival with any input delay."
  puts ""

  # ------------------------------------------------------------
  # Worst path
  # ------------------------------------------------------------

  set worst [lindex $paths 0]
  dict with worst {}
  puts "Worst path in full"
  set through [expr {[is_port $start] || [get_property $start direction] ne "output" ? "-from" : "-through"}]
  report_checks -path_delay max $through $start -to $end -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 1

  # ECO changes among the cells of the path
  set verbs [dict create]
  set changed_delay 0.0
  foreach {name stage} $cells {
    if {[dict exists $changed $name]} {
      dict incr verbs [dict get $changed $name]
      set changed_delay [expr {$changed_delay + $stage}]
    }
  }
  set counts {}
  dict for {verb count} $verbs { lappend counts "$count $verb" }

  # ------------------------------------------------------------
  # Summary
  # ------------------------------------------------------------

  puts "Summary"
  puts [format "  worst %.1f ps in group %s, a %s path from %s (%s) to %s (%s)" $slack $group $kind \
    [get_full_name $start] $start_clock [get_full_name $end] $end_clock]
  puts [format "  launch latency %.1f ps, data %.1f ps, capture latency %.1f ps%s, required %.1f ps" $launch $data \
    $capture [expr {$ignored ? " not counted" : ""}] $required]
  set line [format "  %d cells on its data path, the launching register included" [expr {[llength $cells] / 2}]]
  if {[llength $counts]} {
    append line [format ", in the ECO's change lists %s, with %.1f ps of the data delay" [join $counts {, }] $changed_delay]
  } elseif {[dict size $changed]} {
    append line ", none in the ECO's change lists"
  }
  puts $line
  set line {}
  dict for {name count} $kinds { lappend line "$count $name" }
  puts "  the worst $path_count: [join $line {, }]"
}

if {[catch {run_report} message]} {
  fail $message
}
puts "report_shift_paths: done"
exit 0
