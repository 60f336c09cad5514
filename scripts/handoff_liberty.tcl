# ==============================================================
# handoff_liberty.tcl  Timing model of the block at one corner
# ==============================================================

# make handoff runs one session for each corner, so that no other
# corner's libraries are loaded. With several corners in one session
# the fast view gets the slow clock-to-output and hides hold misses at
# the top.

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

proc has_load {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { return 1 }
  }
  return 0
}

# --------------------------------------------------------------
# Supply pins and area
# --------------------------------------------------------------

# The model writer lists the supply ports as signal inputs and gives
# the summed cell area without its semicolon. The supplies become
# pg_pins with a voltage map at the corner's voltage, and the area
# becomes the block's outline, which is what the block takes at the top.
proc finish_model {file block} {
  set stream [open $file]
  set text [read $stream]
  close $stream

  if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text line voltage]} {
    error "no nominal voltage in the model"
  }
  set map {}
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pin_pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg_pin "\n\\1pg_pin($name) {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}"
    if {![regsub $pin_pattern $text $pg_pin text]} {
      error "no supply pin $name in the model"
    }
    append map "\n  voltage_map ($name, $level);"
  }
  set text [string map [list $line "$line$map"] $text]

  set die [$block getDieArea]
  set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
  if {![regsub {\n(\s*)area : [0-9.]+\s*\n} $text [format "\n\\1area : %.3f;\n" $area] text]} {
    error "no cell area in the model"
  }

  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

proc write_view {} {
  set odb_file   [readable [required PRACH_ODB]]
  set corner     [required PRACH_CORNER]
  set sdc_file   [readable [required PRACH_SDC]]
  set parasitics [required PRACH_PARASITICS]
  set output     [required PRACH_LIBERTY]
  set library    [required PRACH_LIBRARY]
  set work_dir   [required PRACH_WORK]

  # ------------------------------------------------------------
  # Libraries of this corner
  # ------------------------------------------------------------

  # PRACH_LIBS holds the flow's "NAME: files" lines for the corner
  set libraries {}
  foreach line [split [required PRACH_LIBS] "\n"] {
    if {![regexp {^\w+:\s*(.*)$} $line -> files]} continue
    lappend libraries {*}$files
  }
  if {![llength $libraries]} { error "no Liberty files for corner $corner" }
  suppress_message STA 1212
  foreach file $libraries {
    read_liberty [readable $file]
  }
  puts "handoff_liberty: corner $corner, [llength $libraries] Liberty files"

  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$odb_file holds no design" }

  # Every cell with signal pins needs a view at this corner, or its
  # paths would drop out of the model
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set unbound {}
  dict for {name master} $masters {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {$signal && ![llength [get_lib_cells -quiet */$name]]} { lappend unbound $name }
  }
  if {[llength $unbound]} {
    error "[llength $unbound] cells have no Liberty view at corner $corner: [lrange $unbound 0 5]"
  }

  # ------------------------------------------------------------
  # Constraints
  # ------------------------------------------------------------

  # The constraints are read at global level, as the flow reads them
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc_file]
  set_propagated_clock [all_clocks]

  # ------------------------------------------------------------
  # Parasitics
  # ------------------------------------------------------------

  file mkdir $work_dir
  switch -- $parasitics {
    extract {
      set routed 0
      foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
      }
      if {$routed == 0} {
        error "$odb_file has no routed net to extract; take placement estimates (HANDOFF_PARASITICS=placement) before routing"
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file [readable [required PRACH_RCX_RULES]]
      # Named after the view, since both modes of a corner run at once
      set spef_file [file join $work_dir [file rootname [file tail $output]].spef]
      write_spef $spef_file
      read_spef $spef_file
      file delete $spef_file
    }
    placement {
      source [readable [required PRACH_SET_RC]]
      estimate_parasitics -placement
    }
    default {
      error "PRACH_PARASITICS is $parasitics, not extract or placement"
    }
  }

  # Every driver with a load must carry parasitics. Drivers without a
  # load have no wire: the tree's dummy loads, unused macro outputs
  # and unused input ports.
  set dangling 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {![has_load [$iterm getNet]]} { incr dangling }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {![has_load [$bterm getNet]]} { incr dangling }
  }
  tee -variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
  }
  puts "handoff_liberty: $unannotated drivers without parasitics, $dangling drivers without a load"
  if {$parasitics eq "extract" && $unannotated > $dangling} {
    error "[expr {$unannotated - $dangling}] drivers with a load have no extracted parasitics"
  }

  # ------------------------------------------------------------
  # Timing model
  # ------------------------------------------------------------

  report_worst_slack -max
  report_worst_slack -min

  set partial $output.partial
  write_timing_model -library_name $library -cell_name prach_top $partial
  if {![file exists $partial] || [file size $partial] == 0} {
    error "write_timing_model wrote nothing"
  }
  finish_model $partial $block
  file rename -force $partial $output
  puts "handoff_liberty: wrote $output ([file size $output] bytes)"
}

if {[catch {write_view} message]} {
  puts "handoff_liberty: FAIL $message"
  exit 1
}
exit 0
