# ==============================================================
# eco_repair.tcl  Timing repair of the patched database
# ==============================================================

# Setup misses get SLVT on their paths first, a same-footprint swap
# that changes no wire. Hold misses left then get a delay cell in
# front of the endpoint. Only the new cells are legalized, and only
# the nets that they cut are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_routed.odb 5_eco_start.sdc
source [file join [file dirname [file normalize [info script]]] route_changed.tcl]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_routed.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]

proc report_slack {label} {
  utl::info FLW 980 [format "%s: setup %.2f ps, hold %.2f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc failing_cells {delay} {
  set cells {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max 0] {
    foreach pin [get_property [get_property $path points] pin] {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {[regexp {^(clkbuf|delaybuf|clkload|macro_clkbuf)} $name]} continue
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      dict set cells $name $inst
    }
  }
  return [dict values $cells]
}

proc swap_to {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" twin]} {
    return 0
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

report_slack "Patched and routed"

# --------------------------------------------------------------
# Setup by same-footprint swaps
# --------------------------------------------------------------

set swapped_cells {}
for {set pass 0} {$pass < 10} {incr pass} {
  set swapped 0
  foreach inst [failing_cells max] {
    if {[swap_to $inst L SL]} {
      incr swapped
      lappend swapped_cells [$inst getName]
    }
  }
  if {!$swapped} break
}
utl::info FLW 981 "[llength $swapped_cells] cells to SLVT for setup"
report_slack "After the swaps"

# --------------------------------------------------------------
# Setup on the patch's own cells
# --------------------------------------------------------------

# Swaps cannot shorten the patch's long new nets. Only the patch's
# cells and nets may then be resized or buffered: every cell of the
# 1.0 layout is held, so that no start cell changes size or place.
set patch_cells {}
set stream [open $::env(RESULTS_DIR)/5_eco_changes.txt]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] eq "added"} {
    lappend patch_cells [lindex $line 1]
  }
}
close $stream
set patch_set [dict create]
foreach name $patch_cells {
  dict set patch_set $name 1
}

set before [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $patch_set [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set repaired {}
set buffered {}
if {[sta::worst_slack_cmd max] < 0} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -skip_pin_swap -skip_gate_cloning
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend buffered $name
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName] && [dict exists $patch_set $name]} {
      lappend repaired $name
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
}
utl::info FLW 986 "[llength $repaired] patch cells resized, [llength $buffered] buffers added for setup"
report_slack "After the patch's own repair"

# --------------------------------------------------------------
# Hold by delay cells
# --------------------------------------------------------------

set hold_cell HB1xp67_ASAP7_75t_L
set hold_target 2.0
set setup_cost 45.0
set added {}
set touched {}

for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
      utl::warn FLW 984 "Hold endpoint [get_full_name $pin] is a port and gets no delay cell"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_cost} {
      utl::warn FLW 985 "Hold endpoint [get_full_name $pin] has $setup ps of setup slack, no delay cell"
      continue
    }
    set net [get_nets -of_objects $pin]
    lappend touched [get_full_name $net]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set buffer [insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    lappend added [get_full_name $buffer]
    incr inserted
  }
  if {!$inserted} break
}
utl::info FLW 982 "[llength $added] delay cells inserted"
report_slack "After the delay cells"

# --------------------------------------------------------------
# Legalize and route what the delay cells cut
# --------------------------------------------------------------

set movable [concat $added $buffered $repaired]
if {[llength $movable]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && [lsearch -exact $movable [$inst getName]] < 0} {
      lappend locked [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $locked {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
  }
  check_placement -verbose

  set nets {}
  foreach name $movable {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  eco_route_changed $nets $::env(RESULTS_DIR)/eco_route_hold
}

set stream [open $::env(RESULTS_DIR)/5_eco_repair.txt w]
foreach name $swapped_cells {
  puts $stream "resized $name"
}
foreach name $added {
  puts $stream "added $name"
}
foreach name $buffered {
  puts $stream "buffer $name"
}
foreach name $repaired {
  puts $stream "patch_resized $name"
}
close $stream

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
