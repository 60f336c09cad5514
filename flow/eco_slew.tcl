# ==============================================================
# eco_slew.tcl  Slew repair on the routed database
# ==============================================================

# Sourced by eco.tcl after the hold buffers, with the extracted
# parasitics loaded. Extraction of the routed wires gives more slew than
# the estimates that the flow's repairs used, so a net whose slew at
# either corner comes within 5% of the kit's 320 ps limit is repaired.
# A net of more than 32 loads, or one whose driver is at its strongest
# drive, splits its loads over buffers in groups of at most 32; a
# macro's output gets a buffer beside its pin; any other driver gets its
# next drive strength. A stronger driver alone does not serve a wide
# net: the net is routed again with the driver's new outline, and its
# new wire can bring back the slew (run 17: a BUFx12 on 114 loads came
# to 340 ps at the slow corner and 363 ps at the fast one after the
# ECO, from 306 ps before it on a BUFx10).
# Appends the changed instances to slew_changed.

set slew_target 304.0
# PRACH_ECO_SLEW_TARGET lowers the target, to exercise the repair on a
# database that already meets the limit
if {[info exists ::env(PRACH_ECO_SLEW_TARGET)]} {
  set slew_target $::env(PRACH_ECO_SLEW_TARGET)
}
set slew_buffer BUFx4f_ASAP7_75t_L
set slew_group_buffer BUFx6f_ASAP7_75t_L
set slew_group 32
set slew_changed {}
set block [ord::get_db_block]

# Next drive strength of a cell, in its own flavour
proc stronger_master {name} {
  if {![regexp {^(\w+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> base drive fast flavour]} {
    return NULL
  }
  for {set next [expr {$drive + 1}]} {$next <= 16} {incr next} {
    foreach suffix [list $fast "" f] {
      set master [[ord::get_db] findMaster "${base}x${next}${suffix}_ASAP7_75t_${flavour}"]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return NULL
}

proc slew_violators {target file} {
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

set slew_pins [slew_violators $slew_target $::env(RESULTS_DIR)/5_4_eco_slew.rpt]
utl::info FLW 986 "[llength $slew_pins] pins within 5% of the slew limit"

# --------------------------------------------------------------
# Drivers
# --------------------------------------------------------------

set slew_nets {}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    utl::warn FLW 987 "Slew pin $name not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set slew_nets [get_full_name $net] $net
  }
}

foreach net [dict values $slew_nets] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    utl::warn FLW 988 "Slew net [get_full_name $net] has [llength $drivers] driving pins, left alone"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  set master [$inst getMaster]

  set loads [get_pins -of_objects $net -filter "direction == input"]
  set stronger NULL
  if {![$master isBlock] && [llength $loads] <= $slew_group} {
    set stronger [stronger_master [$master getName]]
  }
  if {$stronger ne "NULL"} {
    utl::info FLW 991 "Slew net [get_full_name $net]: [$inst getName] [$master getName] -> [$stronger getName]"
    $inst swapMaster $stronger
    lappend slew_changed [$inst getName]
    continue
  }

  # A macro's weak output gets a buffer beside its pin
  if {[$master isBlock]} {
    set box [[$inst findITerm [get_property $drivers lib_pin_name]] getBBox]
    set buffer [insert_buffer -buffer_cell $slew_buffer -net $net -load_pins $loads \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name eco_slew -net_name eco_slew_net]
    lappend slew_changed [get_full_name $buffer]
    utl::info FLW 989 "Slew net [get_full_name $net]: buffer beside [$inst getName] ([$master getName])"
    continue
  }

  # A wide net, or a cell at its strongest drive, keeps a few buffers,
  # each at the middle of a group of loads taken in order along the
  # net's longer side
  set places {}
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    lappend places [list $load $x $y]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set axis 1
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set axis 2
  }
  set places [lsort -integer -index $axis $places]
  set groups [expr {([llength $places] + $slew_group - 1) / $slew_group}]
  set size [expr {([llength $places] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $places]} {incr first $size} {
    set group [lrange $places $first [expr {$first + $size - 1}]]
    set x [expr {round(double([::tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]]) / [llength $group])}]
    set y [expr {round(double([::tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]]) / [llength $group])}]
    set buffer [insert_buffer -buffer_cell $slew_group_buffer -net $net \
      -load_pins [lmap place $group {lindex $place 0}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew -net_name eco_slew_net]
    lappend slew_changed [get_full_name $buffer]
  }
  utl::info FLW 989 "Slew net [get_full_name $net]: [llength $places] loads of [$inst getName] ([$master getName]) split over $groups buffers"
}

set slew_left [slew_violators $slew_target $::env(RESULTS_DIR)/5_4_eco_slew_after.rpt]
utl::info FLW 992 "[llength $slew_changed] cells changed for slew, [llength $slew_left] pins still within 5% of the limit"
