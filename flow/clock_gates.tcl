# ==============================================================
# clock_gates.tcl  Root clock gates at the die centre
# ==============================================================

# Runs after the taps, before the grid. The six root clock gates stand side by
# side at the centre of the die, just below the delay-line macros, so
# that every gated branch starts from one point and the trunk from the
# south clock pin stays short.
set block [ord::get_db_block]
set site  0.054

set gate_names {}
set band_bottom {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gate_names [$inst getName]
  }
  if {[$master isBlock] && [regexp {^(head|tail)\.} [$inst getName]]} {
    set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    if {$band_bottom eq {} || $y < $band_bottom} {
      set band_bottom $y
    }
  }
}
if {[llength $gate_names] != 6} {
  utl::error FLW 917 "[llength $gate_names] root clock gates found, 6 expected"
}
if {$band_bottom eq {}} {
  utl::error FLW 919 "No delay-line macro found for the root clock gates"
}

set target_y [expr {$band_bottom - 4.0}]
set gate_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] <= $target_y && $target_y < [ord::dbu_to_microns [$box yMax]]} {
    set gate_row $row
  }
}
if {$gate_row eq {}} {
  utl::error FLW 918 [format "No row at y %.2f um for the root clock gates" $target_y]
}
set gate_y [ord::dbu_to_microns [[$gate_row getBBox] yMin]]
set orientation [$gate_row getOrient]

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set centre [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2}]
set gate_x [expr {$core_x0 + round(($centre - 3.0 - $core_x0) / $site) * $site}]

# Cells already in the row, the taps, are stepped over
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] == $gate_y} {
    lappend taken [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}

foreach name [lsort $gate_names] {
  set width [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]
  foreach span [lsort -real -index 0 $taken] {
    lassign $span start end
    if {$gate_x < $end + 0.216 && $gate_x + $width + 0.216 > $start} {
      set gate_x [expr {$core_x0 + ceil(($end + 0.216 - $core_x0) / $site) * $site}]
    }
  }
  place_inst -name $name -location [list $gate_x $gate_y] -orientation $orientation -status FIRM
  lappend taken [list $gate_x [expr {$gate_x + $width}]]
  set gate_x [expr {$gate_x + round(($width + 0.216) / $site) * $site}]
}
utl::info FLW 920 [format "Root clock gates placed at y %.2f um from x %.2f um" $gate_y [expr {$centre - 3.0}]]
