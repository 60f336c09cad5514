# ==============================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================

# Runs in the flow's environment (make eco) between detailed routing
# and the final stage, on parasitics that eco_extract.tcl wrote from
# the same database in a session of its own. It writes 5_4_eco.odb,
# which becomes 5_route.odb.
#
# Setup misses get SLVT on their paths, which changes no wire because
# the kit's LVT and SLVT cells share outline and pins. Hold misses left
# after that get a delay buffer in front of the endpoint, and nets near
# the slew limit a stronger driver or a buffer (eco_slew.tcl). Only the
# new and resized cells are legalized, and only their nets are routed
# again.
set eco_dir [file dirname [file normalize [info script]]]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input.spef
}

set setup_spare 30.0
set db [ord::get_db]

proc report_slack {label} {
  utl::info FLW 980 [format "%s: setup %.2f ps, hold %.2f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Data cells of the failing paths, read from the timing report, with
# macros and the clock tree's buffers left out. The report prints the
# launch clock as one line, so its buffers do not appear.
proc failing_cells {delay} {
  set file $::env(RESULTS_DIR)/5_4_eco_paths.rpt
  report_checks -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0 -format full > $file
  set stream [open $file]
  set cells {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {\s(\S+)/\w+ \((\w+)\)$} $line -> name master]} continue
    if {[regexp {^(clkbuf|delaybuf|clkload|macro_clkbuf)} $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict set cells $name $inst
  }
  close $stream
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

report_slack "Before the ECO"

# Cells and nets made after this point are known to the incremental
# global route. Started after the edits, it left one new net of run 17
# without guides, and the detailed router without a wire.
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# --------------------------------------------------------------
# Setup
# --------------------------------------------------------------

set setup_swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
  set swapped 0
  foreach inst [failing_cells max] {
    incr swapped [swap_to $inst L SL]
  }
  incr setup_swaps $swapped
  if {!$swapped} break
}

# --------------------------------------------------------------
# Hold
# --------------------------------------------------------------

set hold_swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
  set swapped 0
  foreach inst [failing_cells min] {
    set spare 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin]} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup_spare} {
        set spare 0
      }
    }
    if {$spare} {
      incr swapped [swap_to $inst SL L]
    }
  }
  incr hold_swaps $swapped
  if {!$swapped} break
}

utl::info FLW 981 "$setup_swaps cells to SLVT for setup, $hold_swaps cells to LVT for hold"
report_slack "After the swaps"

# --------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------

# A buffer goes in front of each endpoint that still misses hold, where
# the endpoint's setup slack can pay for it. The new net and the cut
# net lose their extracted parasitics, so each pass times them with pin
# loads only.
set hold_buffer BUFx2_ASAP7_75t_L
# PRACH_ECO_HOLD_TARGET raises the target, to exercise the insertion
# on a database that already meets hold
set hold_target 2.0
if {[info exists ::env(PRACH_ECO_HOLD_TARGET)]} {
  set hold_target $::env(PRACH_ECO_HOLD_TARGET)
}
set buffer_cost 45.0
set added {}

proc hold_endpoints {target} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $target] {
    lappend pins [get_property $path endpoint]
  }
  return $pins
}

for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  foreach pin [hold_endpoints $hold_target] {
    set name [get_full_name $pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
      utl::warn FLW 984 "Hold endpoint $name is a port and gets no buffer"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $buffer_cost} {
      utl::warn FLW 985 "Hold endpoint $name has $setup ps of setup slack, no buffer"
      continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set buffer [insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] \
      -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    lappend added [get_full_name $buffer]
    incr inserted
  }
  if {!$inserted} break
}
utl::info FLW 982 "[llength $added] hold buffers inserted"
report_slack "After the hold buffers"

# --------------------------------------------------------------
# Slew
# --------------------------------------------------------------

source [file join $eco_dir eco_slew.tcl]
lappend added {*}$slew_changed
report_slack "After the slew repair"

# --------------------------------------------------------------
# Legalize and route the touched nets
# --------------------------------------------------------------

if {[llength $added]} {
  # Only the new cells may move
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && [lsearch -exact $added [$inst getName]] < 0} {
      lappend locked [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $locked {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
  }
  check_placement -verbose

  set touched {}
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 983 "[dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The router reports no violation for a net it left without wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 993 "[llength $unrouted] nets without wire after the ECO: [lrange $unrouted 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
