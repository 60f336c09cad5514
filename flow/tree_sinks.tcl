# ==============================================================
# tree_sinks.tcl  Hold clock-tree cells and sinks in place
# ==============================================================

# The tree is built for the flip-flops' places. Thousands of hold
# buffers are legalized after it, and without this the detailed placer
# pushed sinks away from their leaf buffers. Around each repair the
# flip-flops, clock gates and tree buffers are set FIRM, so that the
# placer moves only the other cells. They cannot be dont_touch as well,
# since hold repair then finds no load to buffer (RSZ-3009).
proc prach_hold_tree_sinks {} {
  set ::prach_held_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set hold [string match SDFH* [$master getName]]
    if {!$hold} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set hold 1
        }
      }
    }
    if {$hold} {
      $inst setPlacementStatus FIRM
      lappend ::prach_held_cells $inst
    }
  }
  utl::info FLW 975 "[llength $::prach_held_cells] flip-flops and clock cells held in place"
}

proc prach_release_tree_sinks {} {
  foreach inst $::prach_held_cells {
    $inst setPlacementStatus PLACED
  }
  set ::prach_held_cells {}
}

# Clock slew after repair, worst sink pins at the slow corner
proc prach_report_clock_slew {count} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    lappend pins [list [get_full_name $pin] $slew]
  }
  set pins [lsort -real -decreasing -index 1 $pins]
  foreach item [lrange $pins 0 [expr {$count - 1}]] {
    utl::info FLW 976 [format "clock slew %.1f ps at %s" [lindex $item 1] [lindex $item 0]]
  }
}
