# ==============================================================
# pins.tcl  Pin regions by interface
# ==============================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 921 "No port matches $args"
  }
  return $names
}

# --------------------------------------------------------------
# South entry window
# --------------------------------------------------------------

# AHB-Lite and the clocks enter through the gap that the south macro
# row leaves in its centre, found as the widest free span along the
# core's bottom edge.
set edges [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMin]]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + [ord::microns_to_dbu 1.0]} continue
  lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
lappend edges [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core xMax]]

set spans {}
foreach {start end} [lrange [lsort -real $edges] 1 end-1] {
  lappend spans [list [expr {$end - $start}] $start $end]
}
lassign [lindex [lsort -real -decreasing -index 0 $spans] 0] gap_width gap_x0 gap_x1
if {$gap_width < 10.0} {
  utl::error FLW 922 [format "South row leaves only %.1f um for AHB-Lite and the clocks" $gap_width]
}
set centre [expr {($gap_x0 + $gap_x1) / 2}]

# --------------------------------------------------------------
# West and east windows
# --------------------------------------------------------------

# A macro row that stands flush with the west or east core edge blocks
# M4 escape from the pins in front of it, so each port's window on
# those edges is the longest span of its half that no macro within
# 5 um of the edge covers.
proc side_window {side y0 y1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near [expr {$side eq "left" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {$near > [ord::microns_to_dbu 5.0]} continue
    lappend covered [list [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}] [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]]
  }
  set best {}
  set start $y0
  foreach span [lsort -real -index 0 [concat $covered [list [list $y1 $y1]]]] {
    lassign $span low high
    if {$low > $start && ($best eq {} || $low - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start [expr {min($low, $y1)}]]
    }
    set start [expr {max($start, $high)}]
  }
  if {$best eq {} || [lindex $best 1] - [lindex $best 0] < 10.0} {
    utl::error FLW 923 "No free span of 10 um on the $side edge between $y0 and $y1 um"
  }
  return "$side:[lindex $best 0]-[lindex $best 1]"
}

# --------------------------------------------------------------
# Regions
# --------------------------------------------------------------

set half  [expr {$die_height / 2}]
set inset 2.0

# Long ingest, west upper half
set_io_pin_constraint -pin_names [ports in_l_*] -region [side_window left $half [expr {$die_height - $inset}]]

# Short ingest, west lower half
set_io_pin_constraint -pin_names [ports in_s_*] -region [side_window left $inset $half]

# Report, east, beside the middle band
set_io_pin_constraint -pin_names [ports rpt_*] -region [side_window right $inset [expr {$die_height - $inset}]]

# Clocks and core reset at the centre of the south window
set_io_pin_constraint -pin_names {rst_n clk hclk} -group -order \
  -region bottom:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]

# AHB-Lite, requests west and responses east of the clocks
set_io_pin_constraint -pin_names [ports ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready] \
  -region bottom:[expr {$gap_x0 + 1.0}]-[expr {$centre - 1.5}]
set_io_pin_constraint -pin_names [ports ahb_hreadyout ahb_hrdata* ahb_hresp] \
  -region bottom:[expr {$centre + 1.5}]-[expr {$gap_x1 - 1.0}]

# Scan, north. M5 pins reach the middle band over the north macro row.
set_io_pin_constraint -pin_names [ports scan_*] -region top:$inset-[expr {$die_width - $inset}]
