# ==============================================================
# handoff_check.tcl  Hand-off views read back by their consumers
# ==============================================================

# Run in sta, it reads every Liberty view alone and holds the netlist,
# the Liberty views, the abstract and the GDS to one another. Run in
# openroad, it also reads the abstract into a database against the
# netlist's ports, and the scan definition against the database it was
# traced from.
set top          prach_top
set supply_pins  {VDD POWER VSS GROUND}
set supply_layer M9

# Liberty views as label, file and library, by grade and mode, for
# example "1200 shift slow", prach_1200_shift_slow.lib and
# prach_top_1200_shift_slow
set liberty_views {}
foreach grade {{} _1200} {
  foreach mode {{} _shift} {
    foreach corner {slow typical fast} {
      set label [string trim "[string map {_ { }} $grade$mode] $corner"]
      lappend liberty_views $label prach$grade${mode}_$corner.lib prach_top$grade${mode}_$corner
    }
  }
}

# GDS coordinates are in quarter nanometres, LEF ones in nanometres
set outline_tolerance 0.0005

set failures 0
set script_dir [file dirname [file normalize [info script]]]

proc verdict {ok label detail} {
  if {!$ok} { incr ::failures }
  puts [format "%-5s %-30s %s" [expr {$ok ? "pass" : "FAIL"}] $label $detail]
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc contents {file} {
  set stream [open $file rb]
  set data [read $stream]
  close $stream
  return $data
}

proc head {file count} {
  set stream [open $file rb]
  set data [read $stream $count]
  close $stream
  return $data
}

proc direction_name {direction} {
  switch -- [string tolower $direction] {
    input              { return input }
    output - tristate  { return output }
    inout - bidirect   { return inout }
  }
  return "unknown $direction"
}

# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------

# Bit ports of a Liberty cell as {name direction}
proc liberty_ports {cell} {
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [$members next]
        dict set ports [get_name $bit] [direction_name [sta::liberty_port_direction $bit]]
      }
      $members finish
    } else {
      dict set ports [get_name $port] [direction_name [sta::liberty_port_direction $port]]
    }
  }
  $iterator finish
  return $ports
}

# Bit ports of a module in a structural netlist as {name direction},
# from its port list and the declarations that follow it. Any other
# form of header is an error.
proc netlist_ports {text module} {
  set identifier {(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)}
  if {![regexp -indices "(?:^|\n)\\s*module\\s+$module\\s*\\(" $text header]} {
    error "no module $module"
  }
  set start [expr {[lindex $header 1] + 1}]
  set close [string first ")" $text $start]
  if {$close < 0} { error "the port list of $module does not end" }

  set listed {}
  foreach name [split [string range $text $start [expr {$close - 1}]] ","] {
    set name [string trim $name]
    if {![regexp "^$identifier\$" $name]} { error "port list entry '$name' not understood" }
    dict set listed [string trimleft $name \\] 0
  }
  if {![dict size $listed]} { error "$module has no ports" }

  # Declarations up to the first other statement
  set ports {}
  set position [string first ";" $text $close]
  if {[string trim [string range $text [expr {$close + 1}] [expr {$position - 1}]]] ne ""} {
    error "text between the port list of $module and its semicolon"
  }
  while {1} {
    set next [string first ";" $text [expr {$position + 1}]]
    if {$next < 0} break
    set statement [string trim [string range $text [expr {$position + 1}] [expr {$next - 1}]]]
    if {![regexp {^(input|output|inout)\s+(.*)$} $statement -> direction body]} break
    if {![regexp "^(?:wire\\s+)?(?:\\\[\\s*(\\d+)\\s*:\\s*(\\d+)\\s*\\\]\\s*)?(.+)\$" $body -> msb lsb names]} {
      error "declaration '$statement' not understood"
    }
    foreach name [split $names ","] {
      set name [string trim $name]
      if {![regexp "^$identifier\$" $name]} { error "declaration '$statement' not understood" }
      set name [string trimleft $name \\]
      if {![dict exists $listed $name]} { error "$name is declared but not in the port list" }
      if {[dict get $listed $name]} { error "$name is declared twice" }
      dict set listed $name 1
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
    set position $next
  }

  set undeclared [lmap {name seen} $listed {expr {$seen ? [continue] : $name}}]
  if {[llength $undeclared]} {
    error "[llength $undeclared] ports have no direction: [lrange $undeclared 0 3]"
  }
  return $ports
}

# One macro of a LEF file as a dict: class, size, origin, and pins
# with direction, use and layers
proc lef_macro {text macro} {
  set tokens [regexp -all -inline {\S+} [regsub -all -line {#.*$} $text ""]]
  set count [llength $tokens]
  set index [lsearch -exact $tokens MACRO]
  while {$index >= 0 && [lindex $tokens [expr {$index + 1}]] ne $macro} {
    set index [lsearch -exact -start [expr {$index + 1}] $tokens MACRO]
  }
  if {$index < 0} { error "no macro $macro" }

  set result [dict create class {} size {} origin {0 0} pins {}]
  set index [expr {$index + 2}]
  set ended 0
  while {$index < $count} {
    set keyword [lindex $tokens $index]
    switch -- $keyword {
      END {
        if {[lindex $tokens [expr {$index + 1}]] ne $macro} {
          error "END [lindex $tokens [expr {$index + 1}]] inside macro $macro"
        }
        set ended 1
        incr index 2
        break
      }
      CLASS {
        set end [lsearch -exact -start $index $tokens ";"]
        if {$end < 0} break
        dict set result class [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
        set index [expr {$end + 1}]
      }
      SIZE {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] width by height semicolon
        if {![string is double -strict $width] || $by ne "BY" || ![string is double -strict $height] || $semicolon ne ";"} {
          error "SIZE of $macro not understood"
        }
        dict set result size [list $width $height]
        incr index 5
      }
      ORIGIN {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] x y semicolon
        if {![string is double -strict $x] || ![string is double -strict $y] || $semicolon ne ";"} {
          error "ORIGIN of $macro not understood"
        }
        dict set result origin [list $x $y]
        incr index 4
      }
      PIN {
        set name [lindex $tokens [expr {$index + 1}]]
        set pin [dict create direction {} use SIGNAL layers {}]
        set index [expr {$index + 2}]
        set in_port 0
        while {$index < $count} {
          set word [lindex $tokens $index]
          if {$word eq "END"} {
            if {$in_port} {
              set in_port 0
              incr index
              continue
            }
            if {[lindex $tokens [expr {$index + 1}]] ne $name} { error "pin $name does not end" }
            break
          }
          if {$word eq "PORT"} {
            set in_port 1
            incr index
            continue
          }
          set end [lsearch -exact -start $index $tokens ";"]
          if {$end < 0} { error "pin $name does not end" }
          set words [lrange $tokens $index [expr {$end - 1}]]
          switch -- $word {
            DIRECTION { dict set pin direction [lindex $words 1] }
            USE       { dict set pin use [lindex $words 1] }
            LAYER     { if {$in_port} { dict set pin layers [lindex $words 1] 1 } }
          }
          set index [expr {$end + 1}]
        }
        if {$index >= $count} { error "pin $name does not end" }
        if {[dict get $pin direction] eq ""} { error "pin $name has no direction" }
        if {[dict exists $result pins $name]} { error "pin $name is listed twice" }
        dict set pin layers [dict keys [dict get $pin layers]]
        dict set result pins $name $pin
        incr index 2
      }
      OBS {
        set index [lsearch -exact -start $index $tokens END]
        if {$index < 0} break
        incr index
      }
      default {
        set end [lsearch -exact -start $index $tokens ";"]
        if {$end < 0} break
        set index [expr {$end + 1}]
      }
    }
  }
  if {!$ended} { error "macro $macro does not end" }
  if {[lsearch -exact -start $index $tokens LIBRARY] < 0} { error "no END LIBRARY after macro $macro" }
  if {[dict get $result size] eq ""} { error "macro $macro has no SIZE" }
  return $result
}

# Top cells of a GDS as {name {x0 y0 x1 y1}}, read by KLayout
proc gds_tops {file} {
  set reader [list [required PRACH_PYTHON] [file join $::script_dir handoff_gds.py] $file]
  if {[catch {exec {*}$reader 2>@ stderr} output]} {
    error "[file tail [lindex $reader 1]] stopped on [file tail $file]: $output"
  }
  set tops {}
  foreach line [split [string trim $output] "\n"] {
    if {[regexp {^top (\S+) empty$} $line -> name]} {
      dict set tops $name {}
    } elseif {[regexp {^top (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name x0 y0 x1 y1]} {
      dict set tops $name [list $x0 $y0 $x1 $y1]
    } else {
      error "GDS reader line '$line' not understood"
    }
  }
  return $tops
}

# Differences between the ports of a view and the netlist's
proc port_differences {view reference ports} {
  set differ {}
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $reference]]] {
    set own [expr {[dict exists $ports $name] ? [dict get $ports $name] : "none"}]
    set wanted [expr {[dict exists $reference $name] ? [dict get $reference $name] : "none"}]
    if {$own ne $wanted} { lappend differ "$name (netlist $wanted, $view $own)" }
  }
  return $differ
}

proc compare_ports {label view reference ports} {
  if {$reference eq {}} {
    verdict 0 $label "no netlist ports to compare with"
    return
  }
  set differ [port_differences $view $reference $ports]
  verdict [expr {![llength $differ]}] $label \
    "[dict size $ports] of [dict size $reference] signal ports [lrange $differ 0 3]"
}

proc run_checks {} {
  set folder [required PRACH_HANDOFF]
  set in_openroad [expr {[info commands read_lef] ne {}}]

  # ------------------------------------------------------------
  # Files
  # ------------------------------------------------------------

  set missing {}
  foreach name [required PRACH_FILES] {
    set file [file join $folder $name]
    if {![file exists $file] || [file size $file] == 0} { lappend missing $name }
  }
  verdict [expr {![llength $missing]}] "every view written" \
    "[llength [required PRACH_FILES]] files [expr {[llength $missing] ? "missing: $missing" : ""}]"
  if {[llength $missing]} return

  binary scan [head [file join $folder prach.gds] 4] H8 record
  verdict [expr {$record eq "00060002"}] "GDS header record" $record
  verdict [string match {\*SPEF*} [head [file join $folder prach.spef] 5]] "SPEF header" ""

  # The SDC views are resolved from the mode files and have a check of
  # their own in scripts/handoff_sdc.tcl
  verdict [expr {[contents [file join $folder setup_platform.sh]] eq [contents scripts/setup_platform.sh]}] \
    "copy of scripts/setup_platform.sh" ""

  # ------------------------------------------------------------
  # Netlist
  # ------------------------------------------------------------

  set netlist [contents [file join $folder prach.v]]
  set physical [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s} $netlist]
  verdict [expr {[regexp "module $::top\\s*\\(" $netlist] && $physical == 0}] "netlist" \
    "[string length $netlist] bytes, $physical physical-only cells"

  # The netlist's ports are the reference for every other view. Its
  # supply ports are the inout VDD and VSS of the grid.
  set reference {}
  if {[catch {netlist_ports $netlist $::top} ports]} {
    verdict 0 "netlist ports" $ports
  } else {
    set supply {}
    dict for {name type} $::supply_pins {
      if {[dict exists $ports $name]} {
        dict set supply $name [dict get $ports $name]
        dict unset ports $name
      }
    }
    set inout [dict size [dict filter $ports value inout]]
    verdict [expr {$supply eq {VDD inout VSS inout} && $inout == 0}] "netlist ports" \
      "[dict size $ports] signal ports, supply [expr {[llength $supply] ? $supply : "none"}], $inout signal inouts"
    set reference $ports
  }
  unset netlist

  # ------------------------------------------------------------
  # Liberty
  # ------------------------------------------------------------

  foreach {view file library} $::liberty_views {
    set liberty [file join $folder $file]
    set supply [regexp -all {pg_pin\((VDD|VSS)\)} [contents $liberty]]
    verdict [expr {$supply == 2}] "Liberty $view supply" "$supply pg_pins"
    if {[catch {read_liberty $liberty} message]} {
      verdict 0 "Liberty $view" "cannot read: $message"
      verdict 0 "Liberty $view pins" "not read"
      continue
    }
    set cell [get_lib_cells -quiet $library/$::top]
    if {[llength $cell] != 1} {
      verdict 0 "Liberty $view" "[llength $cell] cells $::top in libraries named $library"
      verdict 0 "Liberty $view pins" "not read"
      continue
    }
    set ports [liberty_ports $cell]
    set arcs [$cell timing_arc_sets]
    set timed {}
    foreach arc $arcs { dict set timed [get_name [$arc to]] 1 }
    set untimed_outputs {}
    dict for {name direction} $ports {
      if {$direction eq "output" && ![dict exists $timed $name]} { lappend untimed_outputs $name }
    }
    verdict [expr {[llength $arcs] > 0 && ![llength $untimed_outputs]}] "Liberty $view" \
      "[dict size $ports] ports, [llength $arcs] arc sets, [llength $untimed_outputs] outputs untimed [lrange $untimed_outputs 0 3]"
    compare_ports "Liberty $view pins" Liberty $reference $ports
  }

  # ------------------------------------------------------------
  # Abstract and layout
  # ------------------------------------------------------------

  set lef {}
  if {[catch {lef_macro [contents [file join $folder prach.lef]] $::top} message]} {
    verdict 0 "LEF read" $message
  } else {
    set lef $message
    lassign [dict get $lef size] width height
    verdict [expr {[dict get $lef class] eq "BLOCK" && [dict get $lef origin] eq {0 0}}] "LEF read" \
      "class [dict get $lef class], $width x $height um, origin [dict get $lef origin]"
  }

  if {$lef eq {}} {
    verdict 0 "LEF pins" "no abstract"
    verdict 0 "LEF supply pins" "no abstract"
  } else {
    set pins {}
    set supply {}
    dict for {name pin} [dict get $lef pins] {
      if {[dict get $pin use] in {POWER GROUND}} {
        dict set supply $name "[dict get $pin use] [direction_name [dict get $pin direction]] on [dict get $pin layers]"
        continue
      }
      dict set pins $name [direction_name [dict get $pin direction]]
    }
    compare_ports "LEF pins" LEF $reference $pins
    set wanted {}
    dict for {name type} $::supply_pins { dict set wanted $name "$type inout on $::supply_layer" }
    verdict [expr {[lsort -stride 2 $supply] eq [lsort -stride 2 $wanted]}] "LEF supply pins" $supply
  }

  if {[catch {gds_tops [file join $folder prach.gds]} tops]} {
    verdict 0 "GDS read" [lindex [split $tops "\n"] end]
    set tops {}
  } else {
    verdict [expr {[dict keys $tops] eq $::top && [dict get $tops $::top] ne {}}] "GDS read" "top cells $tops"
  }

  if {$lef eq {} || ![dict exists $tops $::top] || [dict get $tops $::top] eq {}} {
    verdict 0 "outline of LEF against GDS" "needs both the abstract and the GDS"
  } else {
    lassign [dict get $lef size] width height
    lassign [dict get $tops $::top] x0 y0 x1 y1
    set offset [tcl::mathfunc::max [expr {abs($x0)}] [expr {abs($y0)}] \
      [expr {abs($x1 - $width)}] [expr {abs($y1 - $height)}]]
    verdict [expr {$offset <= $::outline_tolerance}] "outline of LEF against GDS" \
      "LEF 0 0 $width $height, GDS $x0 $y0 $x1 $y1 um"
  }

  if {!$in_openroad} return

  # ------------------------------------------------------------
  # Scan definition
  # ------------------------------------------------------------

  read_db [required PRACH_ODB]
  set block [ord::get_db_block]
  read_def -incremental [file join $folder prach.scandef]

  set scan_ports 0
  while {[$block findBTerm "scan_in\[$scan_ports\]"] ne "NULL"} { incr scan_ports }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set chains [[$block getDft] getScanChains]
  set listed 0
  foreach chain $chains {
    foreach partition [$chain getScanPartitions] {
      foreach list [$partition getScanLists] { incr listed [llength [$list getScanInsts]] }
    }
  }
  verdict [expr {[llength $chains] == $scan_ports && $listed == $scan_flops}] "scan definition" \
    "[llength $chains] chains for $scan_ports scan ports, $listed of $scan_flops scan flip-flops"

  # ------------------------------------------------------------
  # Abstract in the database
  # ------------------------------------------------------------

  read_lef -library [file join $folder prach.lef]
  set master [[ord::get_db] findMaster $::top]
  if {$master eq "NULL"} {
    verdict 0 "abstract" "no macro $::top"
    return
  }

  set pins {}
  set supply {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
      }
      dict set supply [$mterm getName] "$type on [dict keys $layers]"
      continue
    }
    dict set pins [$mterm getName] [direction_name [$mterm getIoType]]
  }
  lassign [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]] width height
  verdict [expr {[$master getType] eq "BLOCK"}] "abstract class" "[$master getType], $width x $height um"
  verdict [expr {[dict exists $supply VDD] && [dict get $supply VDD] eq "POWER on $::supply_layer"
                 && [dict exists $supply VSS] && [dict get $supply VSS] eq "GROUND on $::supply_layer"}] \
    "supply pins on $::supply_layer" $supply
  compare_ports "abstract pins match netlist" abstract $reference $pins
}

if {[catch {run_checks} message]} {
  puts "handoff_check: FAIL $message"
  exit 1
}
if {$failures} {
  puts "handoff_check: FAIL ($failures)"
  exit 1
}
puts "handoff_check: PASS"
exit 0
