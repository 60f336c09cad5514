# ==============================================================
# handoff_sdc.tcl  Mode constraints resolved for the hand-off
# ==============================================================

# The mode files take their port delays from at_mean_arrival, which
# needs the sign-off installation and a timed layout. PRACH_STEP=write
# reads a mode file on the database as the flow does after the tree and
# writes what OpenSTA then holds, so every port delay names its
# reference register. PRACH_STEP=check reads that file in a fresh
# session and holds it to the figures of the session that wrote it.

# Slack figures may differ by this much (ps)
set tolerance 0.001

set failures 0

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {file} {
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

proc contents {file} {
  set stream [open [readable $file]]
  set data [read $stream]
  close $stream
  return $data
}

proc verdict {ok label detail} {
  if {!$ok} { incr ::failures }
  puts [format "%-5s %-30s %s" [expr {$ok ? "pass" : "FAIL"}] $label $detail]
}

# --------------------------------------------------------------
# Design at the slow corner
# --------------------------------------------------------------

proc load_design {} {
  # PRACH_LIBS holds the flow's "NAME: files" lines of the slow corner
  set libraries {}
  foreach line [split [required PRACH_LIBS] "\n"] {
    if {![regexp {^\w+:\s*(.*)$} $line -> files]} continue
    lappend libraries {*}$files
  }
  if {![llength $libraries]} { error "no Liberty files in PRACH_LIBS" }
  suppress_message STA 1212
  suppress_message ORD 2056
  foreach file $libraries {
    read_liberty [readable $file]
  }

  set odb_file [readable [required PRACH_ODB]]
  read_db $odb_file
  if {[ord::get_db_block] eq "NULL"} { error "$odb_file holds no design" }
}

# Loaded before the constraints, so that the clock arrivals behind the
# port budgets see the wires, and again after them, because OpenSTA
# times a later set_load wrongly until the parasitics are read again.
proc load_parasitics {} {
  switch -- [required PRACH_PARASITICS] {
    extract {
      read_spef [readable [required PRACH_SPEF]]
    }
    placement {
      source [readable [required PRACH_SET_RC]]
      estimate_parasitics -placement
    }
    default {
      error "PRACH_PARASITICS is $::env(PRACH_PARASITICS), not extract or placement"
    }
  }
}

# --------------------------------------------------------------
# Figures
# --------------------------------------------------------------

# Setup and hold slack at every port, and worst and total slack,
# as {name {max min}}
proc timing_figures {} {
  set figures {}
  foreach port [get_ports *] {
    dict set figures "port [get_full_name $port]" \
      [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  dict set figures worst [list [worst_slack -max] [worst_slack -min]]
  dict set figures total [list [total_negative_slack -max] [total_negative_slack -min]]
  return $figures
}

proc write_figures {file figures} {
  set stream [open $file w]
  dict for {name values} $figures {
    puts $stream "$name [join $values { }]"
  }
  close $stream
}

proc read_figures {file} {
  set figures {}
  foreach line [split [string trim [contents $file]] "\n"] {
    set words [split $line " "]
    if {[llength $words] < 3} { error "figure line '$line' not understood" }
    dict set figures [join [lrange $words 0 end-2] " "] [lrange $words end-1 end]
  }
  return $figures
}

# Infinite slack, of a port on no timed path, must match exactly
proc difference {first second} {
  if {$first eq $second} { return 0.0 }
  foreach value [list $first $second] {
    if {![string is double -strict $value] || [regexp -nocase {inf|nan} $value]} { return Inf }
  }
  return [expr {abs($first - $second)}]
}

# --------------------------------------------------------------
# Write
# --------------------------------------------------------------

proc write_step {mode} {
  set sdc_file     [readable [required PRACH_SDC]]
  set output       [required PRACH_HANDOFF_SDC]
  set figures_file [required PRACH_FIGURES]
  set work_dir     [required PRACH_WORK]
  file mkdir $work_dir [file dirname $figures_file]

  load_design
  load_parasitics

  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  load_parasitics

  # OpenSTA keeps times in single precision, and four digits would
  # print the 941 ps period as 940.9999
  set body_file [file join $work_dir [file tail $output].body]
  write_sdc -no_timestamp -digits 3 $body_file
  set body [contents $body_file]
  file delete $body_file
  set referenced [regexp -all -line {^set_(?:input|output)_delay .*-reference_pin } $body]
  set delays [regexp -all -line {^set_(?:input|output)_delay } $body]

  set speed  [required PRACH_SPEED]
  set source [file tail [required PRACH_ODB]]
  set parasitics [expr {$::env(PRACH_PARASITICS) eq "extract" ? "extracted parasitics" : "placement estimates"}]
  set header [list \
    "# ==============================================================" \
    "# [file tail $output]  Hand-off constraints, $speed grade, mode $mode" \
    "# ==============================================================" \
    "" \
    "# Written by OpenSTA's write_sdc from $source, with the block's" \
    "# clock tree propagated, slow-corner libraries and $parasitics." \
    "# Times in ps, capacitance in fF. The file sources nothing." \
    "#" \
    "# Port budgets count from the mean clock arrival at the port" \
    "# registers. $referenced of the $delays port delays name as -reference_pin the" \
    "# clock pin of the register whose arrival lay nearest that mean." \
    "#" \
    "# write_sdc keeps no comments. The reason for each timing exception" \
    "# and case analysis is given beside it in constraints/prach_flow.sdc" \
    "# of the commit named in the MANIFEST, and the port assumptions behind" \
    "# them in the Terek-PRACH Integration Notes, section 6." \
    ""]

  set stream [open $output.partial w]
  puts $stream [join $header "\n"]
  puts -nonewline $stream $body
  close $stream

  write_figures $figures_file [timing_figures]
  file rename -force $output.partial $output
  puts "handoff_sdc: $delays port delays, $referenced with a reference pin, wrote $output"
}

# --------------------------------------------------------------
# Check
# --------------------------------------------------------------

# Clock periods and the bounds that follow the core period, held to
# the grade's figures from make. Timing against the writing session
# alone would pass a view written from the other grade's mode file.
proc check_grade {label text} {
  set period [required PRACH_PERIOD]
  set found {}
  set differ {}
  foreach {name wanted} [required PRACH_CLOCKS] {
    set clock [get_clocks -quiet $name]
    set value none
    if {[llength $clock]} { set value [format %.3f [get_property $clock period]] }
    lappend found "$name $value"
    if {![string is double -strict $value] || abs($value - $wanted) > $::tolerance} {
      lappend differ "$name period $value, not $wanted"
    }
  }

  # write_sdc breaks its commands over lines
  set flat [regsub -all {\\\n\s*} $text " "]
  foreach {name pattern} {
    "clk to hclk" {-from \[get_clocks \{clk\}\] -to \[get_clocks \{hclk\}\]}
    "hclk to clk" {-from \[get_clocks \{hclk\}\] -to \[get_clocks \{clk\}\]}
    "rst_n"       {-from \[get_ports \{rst_n\}\]}
  } {
    set values [lmap {match value} [regexp -all -inline "set_max_delay -ignore_clock_latency $pattern (\\S+)\n" $flat] {set value}]
    set shown none
    if {[llength $values]} { set shown [join $values /] }
    lappend found "$name $shown"
    if {[llength $values] != 1 || ![string is double -strict $values] || abs($values - $period) > $::tolerance} {
      lappend differ "$name bound $shown, not $period"
    }
  }

  set detail "[required PRACH_SPEED], [join $found {, }] ps"
  if {[llength $differ]} { set detail [join $differ {, }] }
  verdict [expr {![llength $differ]}] "$label grade" $detail
}

proc check_step {mode} {
  set file     [required PRACH_HANDOFF_SDC]
  set work_dir [required PRACH_WORK]
  set label    [required PRACH_LABEL]
  file mkdir $work_dir
  set text [contents $file]

  # Nothing from the sign-off installation
  set found {}
  foreach {pattern name} {
    {/opt/signoff}                                        "/opt/signoff"
    {(?n)^\s*source\s}                                    "a source command"
    {at_mean_arrival|mean_clock_arrival|clock_arrival::}  "a sign-off procedure"
  } {
    if {[regexp $pattern $text]} { lappend found $name }
  }
  verdict [expr {![llength $found]}] "$label stands alone" \
    [expr {[llength $found] ? "contains [join $found {, }]" : "[string length $text] bytes"}]

  set figures [read_figures [required PRACH_FIGURES]]

  load_design
  load_parasitics
  set log ""
  if {[catch {tee -quiet -variable log [list read_sdc $file]} message]} {
    verdict 0 "$label read" [string trim "$log $message"]
    return
  }
  set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]*\].*$} $log]
  verdict [expr {![llength $messages]}] "$label read" \
    [string trim "[llength $messages] warnings [lrange $messages 0 1]"]
  load_parasitics
  check_grade $label $text

  # Timing against the session that read the mode file
  set differ {}
  set largest 0.0
  set read_back [timing_figures]
  foreach name [lsort -unique [concat [dict keys $figures] [dict keys $read_back]]] {
    if {![dict exists $figures $name] || ![dict exists $read_back $name]} {
      lappend differ "$name (only one session)"
      continue
    }
    foreach written [dict get $figures $name] again [dict get $read_back $name] {
      set difference [difference $written $again]
      if {$difference > $::tolerance} {
        lappend differ "$name ($written, read back $again)"
      } else {
        set largest [expr {max($largest, $difference)}]
      }
    }
  }
  lassign [dict get $read_back worst] setup hold
  set detail [format "%d ports, worst setup %.3f ps and hold %.3f ps, largest difference %.4f ps" \
    [llength [dict keys $read_back port*]] $setup $hold $largest]
  if {[llength $differ]} { set detail "[llength $differ] figures differ: [lrange $differ 0 2]" }
  verdict [expr {![llength $differ]}] "$label timing" $detail

  # The read-back constraints write out as the file's own body
  set again_file [file join $work_dir [file tail $file].again]
  write_sdc -no_timestamp -digits 3 $again_file
  set again [contents $again_file]
  file delete $again_file
  set start [expr {[string length $text] - [string length $again]}]
  set same [expr {$start >= 0 && [string range $text $start end] eq $again}]
  verdict $same "$label written again" \
    [expr {$same ? "[llength [split $again "\n"]] lines as in the file" : "differs from the file"}]
}

# --------------------------------------------------------------
# Run
# --------------------------------------------------------------

set step [expr {[info exists ::env(PRACH_STEP)] ? $::env(PRACH_STEP) : ""}]
if {[catch {
  set mode [required PRACH_MODE]
  switch -- $step {
    write   { write_step $mode }
    check   { check_step $mode }
    default { error "PRACH_STEP is '$step', not write or check" }
  }
} message]} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}
if {$failures} {
  puts "handoff_sdc: FAIL ($failures)"
  exit 1
}
if {$step eq "check"} { puts "handoff_sdc: PASS" }
exit 0
