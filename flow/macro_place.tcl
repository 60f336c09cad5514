# ==============================================================
# macro_place.tcl  Macro rows and delay-line pairs by data flow
# ==============================================================

# Every kit macro has its pins on one vertical edge on M4: R0 puts
# them on the west edge, MY on the east edge. The two macros of a word
# face each other across one pin channel, so both are the same distance
# from the logic that reads them.
set channel 12.0
set grid    2.16
set site    0.054

set block [ord::get_db_block]

# --------------------------------------------------------------
# Macros by role
# --------------------------------------------------------------

# Name patterns follow the RTL hierarchy, sorted so that the two
# macros of a word are neighbours.
set roles {
  long_bins     {fakeram_256x64     long_bins.*               8}
  short_bins    {fakeram_256x64     short_bins.*              4}
  long_profiles {fakeram_256x64     profiles.long_buffer*     4}
  short_profile {fakeram_256x64     profiles.short_profile*   1}
  head_lines    {fakeregfile_128x64 head.*                    3}
  tail_lines    {fakeregfile_64x64  tail.*                    2}
  window_sets   {fakeregfile_64x64  short_detector.*          2}
}

set placed_by_role {}
foreach {role spec} $roles {
  lassign $spec master_name pattern expected
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $expected} {
    utl::error FLW 911 "Macro role $role: $expected instances of $master_name named $pattern expected, found [llength $names]"
  }
  dict set placed_by_role $role [lsort -dictionary $names]
}

set all_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set classified [concat {*}[dict values $placed_by_role]]
if {[llength $all_macros] != [llength $classified]} {
  utl::error FLW 912 "[llength $all_macros] macros in the netlist, [llength $classified] with a role"
}

# --------------------------------------------------------------
# Geometry
# --------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

lassign [macro_size [lindex [dict get $placed_by_role long_bins] 0]] ram_width ram_height
set pair_width [expr {2 * $ram_width + $channel}]

# A macro's x is on the site grid from the core edge, its y on the
# 2.16 um grid from the die origin, which keeps its M4 pins on track
# and its edges on row boundaries.
proc place {name x y orientation} {
  upvar core_x0 core_x0 site site grid grid
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site]}]
  set y [snap $y $grid]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# --------------------------------------------------------------
# North row
# --------------------------------------------------------------

# Long bin pairs from the west edge, the short profile macro at the
# east edge with its pins towards the core. Pairs stand back to back
# one grid step apart, a gap that their halos fill, so no row segment
# too short for a tap is left between them. Macros sit flush with the
# core edges for the same reason.
set pair_step [expr {$pair_width + $grid}]
set north_width [expr {4 * $pair_step + $channel + $ram_width}]
if {$north_width > $core_width} {
  utl::error FLW 913 [format "North row needs %.1f um, core is %.1f um wide" $north_width $core_width]
}
set north_y [expr {floor(($core_y1 - $ram_height) / $grid) * $grid}]

set x $core_x0
foreach {low high} [dict get $placed_by_role long_bins] {
  place $low  $x $north_y MY
  place $high [expr {$x + $ram_width + $channel}] $north_y R0
  set x [expr {$x + $pair_step}]
}
place [lindex [dict get $placed_by_role short_profile] 0] [expr {$core_x1 - $ram_width}] $north_y R0

# --------------------------------------------------------------
# South row
# --------------------------------------------------------------

# Short bin pairs at the west, long profile pairs at the east, and
# nothing in the centre, where AHB-Lite and the clocks enter.
set south_y [expr {ceil($core_y0 / $grid) * $grid}]

set x $core_x0
foreach {low high} [dict get $placed_by_role short_bins] {
  place $low  $x $south_y MY
  place $high [expr {$x + $ram_width + $channel}] $south_y R0
  set x [expr {$x + $pair_step}]
}

set x [expr {$core_x1 - 2 * $pair_step + $grid}]
foreach {low high} [dict get $placed_by_role long_profiles] {
  place $low  $x $south_y MY
  place $high [expr {$x + $ram_width + $channel}] $south_y R0
  set x [expr {$x + $pair_step}]
}

# --------------------------------------------------------------
# Middle band
# --------------------------------------------------------------

# Delay lines in data-flow order at the centre: the two stage 1 lines
# face each other, stage 2 faces stage 3, and stage 4 faces the back
# of stage 3 across its own channel. The butterflies sit in the
# channels and between the groups.
set head [dict get $placed_by_role head_lines]
set tail [dict get $placed_by_role tail_lines]
lassign [macro_size [lindex $head 0]] line_width head_height
lassign [macro_size [lindex $tail 0]] line_width tail_height

set line_pair [expr {2 * $line_width + $channel}]
set middle_width [expr {2 * $line_pair + 2 * $channel + $line_width}]
set band_y0 [expr {$south_y + $ram_height}]
set band_y1 $north_y

set x [expr {$core_x0 + ($core_width - $middle_width) / 2}]
set head_y [expr {($band_y0 + $band_y1 - $head_height) / 2}]
set tail_y [expr {($band_y0 + $band_y1 - $tail_height) / 2}]

place [lindex $head 0] $x $head_y MY
place [lindex $head 1] [expr {$x + $line_width + $channel}] $head_y R0
set x [expr {$x + $line_pair + $channel}]
place [lindex $head 2] $x $head_y MY
place [lindex $tail 0] [expr {$x + $line_width + $channel}] $tail_y R0
set x [expr {$x + $line_pair + $channel}]
place [lindex $tail 1] $x $tail_y R0

# The short detector's two window sets face each other at the east end
# of the band, beside the detector, with room for the report FIFO
# between them and the report port.
set east_margin 40.0
lassign [dict get $placed_by_role window_sets] low high
set x [expr {$core_x1 - $east_margin - $line_pair}]
place $low  $x $tail_y MY
place $high [expr {$x + $line_width + $channel}] $tail_y R0

# --------------------------------------------------------------
# Check
# --------------------------------------------------------------

foreach name $classified {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 914 "Macro $name lies outside the core"
  }
  foreach other $classified {
    if {$other eq $name} continue
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 915 "Macros $name and $other overlap"
    }
  }
}
utl::info FLW 916 [format "Placed %d macros, pin channels %.1f um" [llength $classified] $channel]
