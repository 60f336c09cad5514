# ==============================================================
# report_drop.tcl  Worst nodes of the flow's vectorless drop
# ==============================================================

# make report-drop passes DROP_ODB, DROP_LIBS (the flow's "NAME: files"
# lines, analysis corner first), DROP_SDC, DROP_SET_RC (files sourced
# in order), DROP_NETS (the flow's PWR_NETS_VOLTAGES and
# GND_NETS_VOLTAGES lines), DROP_WORK and DROP_SPEF (empty for
# placement estimates).

set radius     3.0
set node_count 10
set spot_count 5
set spot_gap   10.0
set cell_rows  15

# A net that switches without glitches changes at most once a clock
# period. The default activity adds the input densities of every XOR
# stage, so deep XOR trees pass this by far.
set toggle_cap 1.0

proc fail {message} {
  puts "report_drop: FAIL $message"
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

# "NAME: values" lines as a list of names and values
proc flow_lines {text} {
  set result {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+):\s*(.*)$} $line -> name values]} {
      lappend result $name [string trim $values]
    }
  }
  return $result
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {shape} {
  return [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
}

proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {hypot($dx, $dy)}]
}

proc most_common_step {values} {
  set values [lsort -real -unique $values]
  set steps [dict create]
  for {set index 1} {$index < [llength $values]} {incr index} {
    dict incr steps [format %.3f [expr {[lindex $values $index] - [lindex $values [expr {$index - 1}]]}]]
  }
  if {![dict size $steps]} { return 0.0 }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
}

proc first_level {name} {
  if {[regexp {^([^.\\]+)(\\?\[[^\]]*\\?\])*\.} $name -> unit]} { return $unit }
  return ""
}

# First level of a flat name, else the most common first level among
# named cells up to four nets away
proc unit_of {inst} {
  set unit [first_level [$inst getName]]
  if {$unit ne ""} { return $unit }
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  set votes [dict create]
  for {set level 0} {$level < 4 && ![dict size $votes]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          set unit [first_level $name]
          if {$unit ne ""} {
            dict incr votes $unit
          } else {
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  if {![dict size $votes]} { return "-" }
  return "[lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] (by nets)"
}

# Largest output activity of a cell, in transitions per clock period
proc toggles_per_cycle {cell period} {
  set most 0.0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set density [lindex [get_property $pin activity] 0]
    if {[string is double -strict $density]} {
      set most [expr {max($most, $density * $period * 1e-12)}]
    }
  }
  return $most
}

# Analysis of one net as in the flow, then every terminal node's drop.
# A node with no current of its own lies between its neighbours'
# voltages, so the worst node of the grid is one of these terminals.
proc analyse {net_name voltage ground file drops_name insts_name} {
  upvar $drops_name node_drop $insts_name node_insts
  array unset node_drop
  array unset node_insts
  file delete -force $file
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -error_file [file rootname $file].rpt -voltage_file $file
  if {![file exists $file]} { error "analyze_power_grid wrote no voltages for $net_name" }

  set stream [open $file r]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ","] inst term layer x y node_voltage
    set key "$layer $x $y"
    set node_drop($key) [expr {$ground ? $node_voltage : $voltage - $node_voltage}]
    lappend node_insts($key) $inst
  }
  close $stream
  if {![array size node_drop]} { error "analyze_power_grid gave no nodes on $net_name" }

  set ranked {}
  foreach key [array names node_drop] {
    lappend ranked [list $node_drop($key) $key]
  }
  return [lsort -real -decreasing -index 0 $ranked]
}

proc run_report {} {
  upvar #0 radius radius node_count node_count spot_count spot_count spot_gap spot_gap \
    cell_rows cell_rows toggle_cap toggle_cap

  # ------------------------------------------------------------
  # Inputs
  # ------------------------------------------------------------

  set odb_file [readable [required DROP_ODB]]
  set sdc_file [readable [required DROP_SDC]]
  set rc_files [required DROP_SET_RC]
  foreach file $rc_files { readable $file }
  set work [required DROP_WORK]
  file mkdir $work
  set spef_file ""
  if {[info exists ::env(DROP_SPEF)] && [string trim $::env(DROP_SPEF)] ne ""} {
    set spef_file [readable [string trim $::env(DROP_SPEF)]]
  }

  # The flow's final report defines every corner, and the timer caps
  # each pin's default activity at one over its fastest slew in any
  # of them, so the fast corner changes the slow corner's currents.
  # Every corner of DROP_LIBS is read for that reason.
  set corners {}
  set libraries {}
  foreach {name files} [flow_lines [required DROP_LIBS]] {
    regsub {_LIB_FILES$} $name {} corner
    set corner [string tolower $corner]
    if {![llength $files]} { error "no Liberty files for $corner in DROP_LIBS" }
    foreach file $files { readable $file }
    lappend corners $corner
    lappend libraries $corner $files
  }
  if {![llength $corners]} { error "no Liberty files in DROP_LIBS" }

  set nets {}
  foreach {name values} [flow_lines [required DROP_NETS]] {
    foreach {net voltage} $values {
      lappend nets $net $voltage [string match GND* $name]
    }
  }
  if {![llength $nets]} { error "no supply nets in DROP_NETS" }
  set supply 0.0
  foreach {net voltage ground} $nets {
    if {!$ground} { set supply $voltage; break }
  }
  if {$supply == 0.0} { error "no power net in DROP_NETS" }

  # ------------------------------------------------------------
  # Session as in the flow's final report
  # ------------------------------------------------------------

  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach {corner files} $libraries {
    foreach file $files { read_liberty -corner $corner $file }
  }
  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$odb_file holds no design" }
  read_sdc $sdc_file
  foreach file $rc_files { source $file }
  set_propagated_clock [all_clocks]
  if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted parasitics"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }
  set scene [sta::cmd_scene]

  set period 0.0
  foreach clock [all_clocks] {
    set clock_period [get_property $clock period]
    if {$period == 0.0 || $clock_period < $period} { set period $clock_period }
  }
  if {$period == 0.0} { error "no clock in $sdc_file" }

  set total_power [lindex [sta::design_power $scene] 3]
  if {$total_power <= 0.0} { error "no cell power at $scene" }
  set core_box [box_of [$block getCoreArea]]
  set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
  set mean_density [expr {$total_power / $core_area}]

  # Outputs over the toggle cap under the default activity
  set fast_pins {}
  set fast_cells [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set density [lindex [get_property $pin activity] 0]
    if {[string is double -strict $density] && $density * $period * 1e-12 > $toggle_cap} {
      lappend fast_pins $pin
      set cell [get_cells -of_objects $pin]
      dict set fast_cells [get_full_name $cell] $cell
    }
  }
  set fast_power 0.0
  foreach cell [dict values $fast_cells] {
    set fast_power [expr {$fast_power + [lindex [sta::instance_power $cell $scene] 3]}]
  }

  puts "Vectorless static drop at $scene of corners [join $corners {, }], $parasitics"
  puts [format "Fastest clock %.1f ps, supply %.3f V" $period $supply]
  puts [format "Cell power %.1f mW, mean density %.2f uW/um2 over the core" [expr {$total_power * 1e3}] \
    [expr {$mean_density * 1e6}]]
  puts [format "%d cells with an output over %.1f toggle a clock period, %.1f mW" \
    [dict size $fast_cells] $toggle_cap [expr {$fast_power * 1e3}]]
  puts ""

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName] [box_of [$inst getBBox]]
    }
  }

  set findings [dict create]
  foreach {net_name voltage ground} $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name in $odb_file" }

    puts "=============================================================="
    puts "$net_name"
    puts "=============================================================="
    puts ""

    set ranked [analyse $net_name $voltage $ground [file join $work $net_name.csv] node_drop node_insts]
    puts ""

    # ----------------------------------------------------------
    # Worst nodes
    # ----------------------------------------------------------

    puts "Worst $node_count nodes"
    puts [format "%4s %9s %7s %-5s %9s %9s  %s" "" "Drop (mV)" "%" "Layer" "X (um)" "Y (um)" "Cells at the node"]
    set rank 0
    foreach entry [lrange $ranked 0 [expr {$node_count - 1}]] {
      lassign $entry drop key
      lassign $key layer x y
      set logic {}
      set physical 0
      foreach name $node_insts($key) {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
          incr physical
        } else {
          lappend logic $name
        }
      }
      set cells [join [lrange $logic 0 2] " "]
      if {[llength $logic] > 3} { append cells " +[expr {[llength $logic] - 3}]" }
      if {$physical} { append cells " ($physical fill or tap)" }
      puts [format "%4d %9.2f %7.2f %-5s %9.3f %9.3f  %s" [incr rank] [expr {$drop * 1e3}] \
        [expr {100.0 * $drop / $supply}] $layer $x $y [string trim $cells]]
    }
    puts ""

    puts "Worst $spot_count spots at least $spot_gap um apart"
    set spots {}
    foreach entry $ranked {
      lassign $entry drop key
      lassign $key layer x y
      set apart 1
      foreach spot $spots {
        if {hypot($x - [lindex $spot 0], $y - [lindex $spot 1]) < $spot_gap} { set apart 0; break }
      }
      if {!$apart} continue
      lappend spots [list $x $y]
      puts [format "     %9.2f %7.2f %-5s %9.3f %9.3f" [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $layer $x $y]
      if {[llength $spots] >= $spot_count} break
    }
    puts ""

    lassign [lindex $ranked 0] worst_drop worst_key
    lassign $worst_key worst_layer worst_x worst_y
    puts [format "Worst node %.2f mV (%.2f%%) on %s at (%.3f, %.3f)" [expr {$worst_drop * 1e3}] \
      [expr {100.0 * $worst_drop / $supply}] $worst_layer $worst_x $worst_y]

    # ----------------------------------------------------------
    # Grid around the worst node
    # ----------------------------------------------------------

    set nearest_pin ""
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set rect [box_of $box]
          set gap [distance_to_box $worst_x $worst_y $rect]
          if {$nearest_pin eq "" || $gap < [lindex $nearest_pin 0]} {
            set nearest_pin [list $gap [[$box getTechLayer] getName] $rect]
          }
        }
      }
    }
    if {$nearest_pin ne ""} {
      lassign $nearest_pin gap pin_layer rect
      puts [format "Nearest supply pin on %s from x %.3f to %.3f, %.2f um away in plan" $pin_layer \
        [lindex $rect 0] [lindex $rect 2] $gap]
    }

    # Straps and rails by layer, vias by cut
    array unset centres
    array unset width
    array unset nearest_strap
    array unset vias_near
    set rail_box ""
    set stacks {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set rect [box_of $sbox]
        lassign $rect x0 y0 x1 y1
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          set cut "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          if {[distance_to_box $worst_x $worst_y $rect] <= $radius} { incr vias_near($cut) }
          if {$cut eq "M2-M3"} { lappend stacks [list [expr {($x0 + $x1) / 2}] $y0 $y1] }
          continue
        }
        set type [$sbox getWireShapeType]
        if {$type ni {STRIPE FOLLOWPIN}} continue
        set layer [[$sbox getTechLayer] getName]
        set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
        set centre [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        lappend centres($layer) $centre
        set width($layer) [format %.3f [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]]
        set spans [expr {$vertical ? ($worst_y >= $y0 && $worst_y <= $y1) : ($worst_x >= $x0 && $worst_x <= $x1)}]
        set offset [expr {abs($vertical ? $worst_x - $centre : $worst_y - $centre)}]
        if {$spans && (![info exists nearest_strap($layer)] || $offset < [lindex $nearest_strap($layer) 0])} {
          set nearest_strap($layer) [list $offset [expr {$vertical ? "x" : "y"}]]
        }
        if {$layer eq $worst_layer && $type eq "FOLLOWPIN" && $spans && $worst_y >= $y0 && $worst_y <= $y1} {
          set rail_box $rect
        }
      }
    }

    puts ""
    puts [format "%-6s %-6s %7s %8s %7s  %s" "Layer" "Kind" "Count" "Pitch" "Width" "Nearest spanning the node"]
    foreach layer [lsort -dictionary [array names centres]] {
      set near "none"
      if {[info exists nearest_strap($layer)]} {
        set near [format "%.3f um away in %s" {*}$nearest_strap($layer)]
      }
      set kind [expr {$layer in {M1 M2} ? "rail" : "strap"}]
      puts [format "%-6s %-6s %7d %8s %7s  %s" $layer $kind [llength [lsort -real -unique $centres($layer)]] \
        [most_common_step $centres($layer)] $width($layer) $near]
    }
    set counts {}
    foreach cut [lsort -dictionary [array names vias_near]] { lappend counts "$cut $vias_near($cut)" }
    puts "Vias within $radius um: [expr {[llength $counts] ? [join $counts {, }] : {none}}]"

    # Stacks to the straps along the rail of the node
    set stub 0.0
    set stack_gap 0.0
    set stack_pitch 0.0
    set stack_count 0
    set rail_share ""
    if {$rail_box ne ""} {
      lassign $rail_box rail_x0 rail_y0 rail_x1 rail_y1
      set on_rail {}
      foreach stack $stacks {
        lassign $stack stack_x stack_y0 stack_y1
        if {$stack_y1 >= $rail_y0 && $stack_y0 <= $rail_y1 && $stack_x >= $rail_x0 && $stack_x <= $rail_x1} {
          lappend on_rail $stack_x
        }
      }
      set on_rail [lsort -real -unique $on_rail]
      set stack_count [llength $on_rail]
      set stack_pitch [most_common_step $on_rail]
      puts [format "Rail %s at y %.3f from x %.3f to %.3f, %d stacks to M5, mostly %.3f um apart" $worst_layer \
        [expr {($rail_y0 + $rail_y1) / 2}] $rail_x0 $rail_x1 $stack_count $stack_pitch]
      set left ""
      set right ""
      foreach stack_x $on_rail {
        if {$stack_x <= $worst_x} { set left $stack_x }
        if {$stack_x > $worst_x && $right eq ""} { set right $stack_x }
      }
      set nearest ""
      if {$left ne ""} {
        puts [format "  nearest stack on the left  %.3f um away at x %.3f" [expr {$worst_x - $left}] $left]
        set nearest $left
      } else {
        puts [format "  no stack on the left, the rail ends %.3f um away" [expr {$worst_x - $rail_x0}]]
      }
      if {$right ne ""} {
        puts [format "  nearest stack on the right %.3f um away at x %.3f" [expr {$right - $worst_x}] $right]
        if {$nearest eq "" || $right - $worst_x < $worst_x - $nearest} { set nearest $right }
      } else {
        puts [format "  no stack on the right, the rail ends %.3f um away" [expr {$rail_x1 - $worst_x}]]
      }
      if {$nearest ne "" && ($left eq "" || $right eq "")} {
        set stub [expr {abs($worst_x - $nearest)}]
      } elseif {$nearest ne ""} {
        set stack_gap [expr {$right - $left}]
      }

      # Drop along the rail from the nearest stack past the node
      if {$nearest ne ""} {
        set profile {}
        foreach key [array names node_drop "$worst_layer * $worst_y"] {
          set x [lindex $key 1]
          if {$x < $rail_x0 || $x > $rail_x1} continue
          if {($x - $nearest) * ($worst_x - $nearest) >= 0 || abs($x - $nearest) < 0.3} {
            lappend profile [list [expr {abs($x - $nearest)}] $x $node_drop($key)]
          }
        }
        set profile [lsort -real -index 0 $profile]
        lassign [lindex $profile 0] distance stack_node stack_drop
        set rail_share [expr {$worst_drop - $stack_drop}]
        puts [format "  drop %.2f mV at the node nearest the stack (x %.3f), %.2f mV along the rail to the worst node" \
          [expr {$stack_drop * 1e3}] $stack_node [expr {$rail_share * 1e3}]]
        set step [expr {max(1, [llength $profile] / 8)}]
        set points {}
        for {set index 0} {$index < [llength $profile]} {incr index $step} {
          lassign [lindex $profile $index] distance x drop
          lappend points [format "%.3f:%.2f" $x [expr {$drop * 1e3}]]
        }
        puts "  along the rail, x:mV  [join $points {  }]"
      }
    }

    set near_macro ""
    foreach {name box} $macros {
      set gap [distance_to_box $worst_x $worst_y $box]
      if {$near_macro eq "" || $gap < [lindex $near_macro 0]} { set near_macro [list $gap $name] }
    }
    if {$near_macro ne ""} {
      puts [format "Nearest macro %s, %.2f um from its edge" [lindex $near_macro 1] [lindex $near_macro 0]]
    }
    puts ""

    # ----------------------------------------------------------
    # Cells around the worst node
    # ----------------------------------------------------------

    # Macros draw through their own pins and are left out.
    set rows {}
    set window_power 0.0
    set rail_power 0.0
    set fast_window 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
      set rect [box_of [$inst getBBox]]
      set gap [distance_to_box $worst_x $worst_y $rect]
      if {$gap > $radius} continue
      set name [$inst getName]
      set cell [get_cells -quiet $name]
      if {![llength $cell]} { error "no timing cell for $name" }
      set power [lindex [sta::instance_power $cell $scene] 3]
      set on_rail [expr {abs([lindex $rect 1] - $worst_y) < 0.001 || abs([lindex $rect 3] - $worst_y) < 0.001}]
      set toggles [toggles_per_cycle $cell $period]
      set window_power [expr {$window_power + $power}]
      if {$on_rail} { set rail_power [expr {$rail_power + $power}] }
      if {$toggles > $toggle_cap} { set fast_window [expr {$fast_window + $power}] }
      lappend rows [list $power $name [$master getName] [unit_of $inst] $on_rail $toggles $gap]
    }
    set rows [lsort -real -decreasing -index 0 $rows]

    puts "Cells within $radius um, power at $scene and output toggles a clock period"
    puts [format "%-24s %-24s %-18s %9s %7s %5s %6s" "Cell" "Master" "Unit" "Power uW" "Toggles" "Rail" "um"]
    foreach row [lrange $rows 0 [expr {$cell_rows - 1}]] {
      lassign $row power name master unit on_rail toggles gap
      puts [format "%-24s %-24s %-18s %9.2f %7.2f %5s %6.2f" $name $master $unit [expr {$power * 1e6}] \
        $toggles [expr {$on_rail ? "yes" : ""}] $gap]
    }
    if {[llength $rows] > $cell_rows} { puts "  and [expr {[llength $rows] - $cell_rows}] more" }
    set local_density [expr {$window_power / (4.0 * $radius * $radius)}]
    puts [format "Cells within $radius um draw %.1f uW, %.1f uW from the node's rail" \
      [expr {$window_power * 1e6}] [expr {$rail_power * 1e6}]]
    puts [format "%.1f uW of it in cells over %.1f toggle a clock period, local density %.1f times the core's mean" \
      [expr {$fast_window * 1e6}] $toggle_cap [expr {$local_density / $mean_density}]]
    puts ""

    dict set findings $net_name [dict create voltage $voltage ground $ground drop $worst_drop \
      key $worst_key layer $worst_layer x $worst_x y $worst_y window $window_power rail $rail_power \
      fast $fast_window ratio [expr {$local_density / $mean_density}] stub $stub stack_gap $stack_gap \
      stack_pitch $stack_pitch stack_count $stack_count rail_box $rail_box rail_share $rail_share]
  }

  # ------------------------------------------------------------
  # Same analysis with the toggle cap
  # ------------------------------------------------------------

  puts "=============================================================="
  puts "Outputs held to $toggle_cap toggle a clock period"
  puts "=============================================================="
  puts ""
  if {[llength $fast_pins]} {
    set_power_activity -pins $fast_pins -activity $toggle_cap -duty 0.5
  }
  set capped_power [lindex [sta::design_power $scene] 3]
  if {[llength $fast_pins]} {
    set held [toggles_per_cycle [get_cells -of_objects [lindex $fast_pins 0]] $period]
    if {abs($held - $toggle_cap) > 0.01 * $toggle_cap} {
      error [format "held output toggles %.3f a cycle, not %.3f" $held $toggle_cap]
    }
  }
  puts [format "%d outputs held, cell power %.1f mW against %.1f mW" [llength $fast_pins] \
    [expr {$capped_power * 1e3}] [expr {$total_power * 1e3}]]
  foreach {net_name voltage ground} $nets {
    set ranked [analyse $net_name $voltage $ground [file join $work ${net_name}_held.csv] held_nodes held_insts]
    lassign [lindex $ranked 0] drop key
    lassign $key layer x y
    set finding [dict get $findings $net_name]
    set before [dict get $finding key]
    set here [expr {[info exists held_nodes($before)] ? $held_nodes($before) : 0.0}]
    puts [format "%s worst %.2f mV (%.2f%%) on %s at (%.3f, %.3f), %.2f mV at the first worst node" \
      $net_name [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $layer $x $y [expr {$here * 1e3}]]
    dict set findings $net_name held_drop $drop
    dict set findings $net_name held_here $here
    dict set findings $net_name held_point [list $x $y]
  }
  puts ""

  # ------------------------------------------------------------
  # Summary
  # ------------------------------------------------------------

  puts "=============================================================="
  puts "Summary"
  puts "=============================================================="
  dict for {net_name finding} $findings {
    dict with finding {
      puts [format "%s %.2f mV (%.2f%%) on %s at (%.3f, %.3f)" $net_name [expr {$drop * 1e3}] \
        [expr {100.0 * $drop / $supply}] $layer $x $y]
      puts [format "  cells within %.1f um %.1f uW, %.0f%% of it over %.1f toggle a clock period, %.1f uW from the node's rail" \
        $radius [expr {$window * 1e6}] [expr {$window > 0 ? 100.0 * $fast / $window : 0}] $toggle_cap \
        [expr {$rail * 1e6}]]
      if {$rail_box ne ""} {
        set line [format "  rail with %d stacks %.3f um apart" $stack_count $stack_pitch]
        if {$stub > 0} { append line [format ", node %.3f um past the last one" $stub] }
        if {$stack_gap > 0} { append line [format ", node between stacks %.3f um apart" $stack_gap] }
        if {$rail_share ne ""} { append line [format ", %.2f mV of the drop along the rail" [expr {$rail_share * 1e3}]] }
        puts $line
      }
      puts [format "  outputs held to %.1f toggle a clock period: %.2f mV (%.2f%%) worst, %.2f mV at this node" $toggle_cap \
        [expr {$held_drop * 1e3}] [expr {100.0 * $held_drop / $supply}] [expr {$held_here * 1e3}]]

      # Reading
      set causes {}
      if {$held_here < 0.67 * $drop} {
        lappend causes "the default activity's current, which the toggle cap takes away"
      }
      if {$stack_pitch > 0 && $stub > 0.5 * $stack_pitch} {
        lappend causes "a rail stub past the last stack"
      }
      if {$stack_pitch > 0 && $stack_gap > 1.5 * $stack_pitch} {
        lappend causes "a missing stack on the rail"
      }
      if {$rail_box ne "" && $stack_count < 2} {
        lappend causes "a rail with at most one stack"
      }
      if {![llength $causes]} { lappend causes "the grid's spread resistance, with no local cause found" }
      puts "  reading: [join $causes {, and }]"
    }
  }
  set names [dict keys $findings]
  for {set first 0} {$first < [llength $names]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
      set one [dict get $findings [lindex $names $first]]
      set two [dict get $findings [lindex $names $second]]
      puts [format "Worst nodes of %s and %s are %.2f um apart" [lindex $names $first] [lindex $names $second] \
        [expr {hypot([dict get $two x] - [dict get $one x], [dict get $two y] - [dict get $one y])}]]
    }
  }
}

if {[catch {run_report} message]} {
  fail $message
}
puts "report_drop: done"
exit 0
