# ==============================================================
# insertion_trial.tcl  Hold-buffer insertion routed on 1.0 layout
# ==============================================================

# Repeats the cell insertion of the 1.0 timing ECO on the 1.0 routed
# database, with the hold target raised so that it inserts buffers,
# and routes the cut nets with eco_route_changed. Everything is
# written under PRACH_ECO_OUT, never into the 1.0 results.
set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $here/route_changed.tcl

set base $::env(PRACH_ECO_BASE)
set out $::env(PRACH_ECO_OUT)
file mkdir $out

# --------------------------------------------------------------
# 1.0 routed database and its parasitics
# --------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/5_3_fillcell.odb
read_sdc $base/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $base/5_4_eco_input.spef
}

set setup_spare 30.0
set block [ord::get_db_block]

# Raw wire data of every net, to show afterwards which wires changed
proc wire_contents {block} {
  set contents [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    dict set contents [$net getName] $data
  }
  return $contents
}
set start_wires [wire_contents $block]

# --------------------------------------------------------------
# Insertion as in the 1.0 timing ECO
# --------------------------------------------------------------

proc report_slack {label} {
  utl::info FLW 980 [format "%s: setup %.2f ps, hold %.2f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc failing_cells {delay} {
  set file $::out/paths.rpt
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

set setup_swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
  set swapped 0
  foreach inst [failing_cells max] {
    incr swapped [swap_to $inst L SL]
  }
  incr setup_swaps $swapped
  if {!$swapped} break
}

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

# 12 ps is the target of the 1.0 demonstration run, where the 1.0
# database (hold +7.43 ps) gets 57 buffers
set hold_buffer BUFx2_ASAP7_75t_L
set hold_target 12.0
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
# Legalize the new cells only
# --------------------------------------------------------------

remove_fillers
global_route -start_incremental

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

# --------------------------------------------------------------
# Route the cut nets
# --------------------------------------------------------------

global_route -end_incremental

set guided 0
set guides 0
foreach net [$block getNets] {
  set count [llength [$net getGuides]]
  if {$count} {
    incr guided
    incr guides $count
  }
}
utl::info FLW 954 "The database holds $guides guides of $guided nets after global routing"

set released [eco_route_changed [dict keys $touched] $out/route]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Wires of the other nets
# --------------------------------------------------------------

set end_wires [wire_contents $block]
set kept 0
set changed {}
dict for {name data} $start_wires {
  if {[dict exists $touched $name] || $name in $released} continue
  if {[dict exists $end_wires $name] && [dict get $end_wires $name] eq $data} {
    incr kept
  } else {
    lappend changed $name
  }
}
utl::info FLW 955 "$kept untouched wires kept, [llength $changed] changed, [llength $released] released"
if {[llength $changed]} {
  utl::error FLW 956 "Wires changed outside the ECO: [lrange $changed 0 9]"
}

write_db $out/trial.odb
