# ==============================================================
# cts_post.tcl  Macro clocks, constraints on the tree, repair
# ==============================================================

set block [ord::get_db_block]

# --------------------------------------------------------------
# Macro clock pins on the register tree
# --------------------------------------------------------------

# Every macro gets a clock buffer of its own beside its clock pins, fed
# from the net one level above the nearest leaf buffer of its branch.
# The macro is then clocked about a leaf buffer's delay before the
# flip-flops, which gives its inputs part of the 50 ps of hold that the
# kit's macros need. Hung straight on a tree net, the pin's 25 fF at the
# end of a long wire slowed the flip-flops on that net by up to 215 ps.
proc leaf_buffers {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set drives_flops 0
        foreach load [$output getITerms] {
          if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
            set drives_flops 1
            break
          }
        }
        if {$drives_flops} {
          lappend leaves $inst
        } else {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $leaves
}

proc feeding_net {leaf} {
  set net [[$leaf findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set parent [$iterm getInst]
    if {[string match BUF* [[$parent getMaster] getName]]} {
      return [[$parent findITerm A] getNet]
    }
  }
  return $net
}

# --------------------------------------------------------------
# Flip-flops left on trunk nets
# --------------------------------------------------------------

# The tree builder leaves the odd flip-flop on a net that also drives
# buffers, at the end of a long trunk wire. In run 7 one such pin had
# 79 ps of clock slew against the 60 ps limit and its inputs missed
# hold. Each is moved to the nearest leaf net below its trunk.
set trunk_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} { incr buffers }
    if {[string match SDFH* $master]} { lappend flops $iterm }
  }
  if {!$buffers || ![llength $flops]} continue
  set leaves [leaf_buffers [$net getName]]
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    set best {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq {}} continue
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    utl::info FLW 977 [format "%s moved from trunk %s to leaf %s, %.1f um away" \
      [[$iterm getInst] getName] [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr trunk_sinks
  }
}
utl::info FLW 978 "$trunk_sinks flip-flops moved from trunk nets to leaf nets"

set macro_pins {}
foreach entry $::prach_macro_clocks {
  lassign $entry name pin net_name
  dict lappend macro_pins $name [list $pin $net_name]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {name pins} $macro_pins {
  set inst [$block findInst $name]
  set net_name [lindex $pins 0 1]
  set leaves [leaf_buffers $net_name]
  if {![llength $leaves]} {
    utl::error FLW 972 "No leaf buffer found under $net_name for $name"
  }

  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set source [feeding_net $best]

  # Beside the pin edge, outside the macro
  set macro_box [$inst getBBox]
  set offset [ord::microns_to_dbu 2.0]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - $offset}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }

  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$index]
  set macro_net [odb::dbNet_create $block macro_clk_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $macro_net
  foreach item $pins {
    [$inst findITerm [lindex $item 0]] connect $macro_net
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 973 [format "%s on macro_clkbuf_%d from %s, leaf %s %.1f um away" \
    $name $index [$source getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement

# --------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree exists. The flow has unset
# SDC_FILE by now and passes the file as PRACH_FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(PRACH_FLOW_SDC)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------
# Repair at the slow and fast corners
# --------------------------------------------------------------

source [file join [file dirname [info script]] tree_sinks.tcl]
prach_hold_tree_sinks
repair_timing_helper
detailed_placement
prach_release_tree_sinks
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
prach_report_clock_slew 10
