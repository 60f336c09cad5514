# ==============================================================
# eco_repair.tcl  Timing repair of the patched database
# ==============================================================

set here [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_routed.odb 5_eco_start.sdc
source $here/../constraints/prach_floor.sdc
source $here/route_changed.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_routed.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]
set work  $::env(RESULTS_DIR)/eco_repair
file delete -force $work
file mkdir $work

# Edited nets are estimated from placement and every other net keeps
# its extracted parasitics. The resizer estimates each net that it or
# insert_buffer edits once the source is set, while a same-footprint
# swap keeps the extracted network.
est::set_parasitics_src placement

# --------------------------------------------------------------
# Start database and patch lists
# --------------------------------------------------------------

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/5_eco_start.odb
set start_block [[$start_db getChip] getBlock]

proc read_lines {file} {
  set stream [open $file]
  set lines [lsearch -all -inline -not -exact [split [string trim [read $stream]] "\n"] ""]
  close $stream
  return $lines
}

set patch_cells [dict create]
set patch_removed [dict create]
# Names keep the backslashes of the database, so a line is split on
# its space and never read as a Tcl list
foreach line [read_lines $::env(RESULTS_DIR)/5_eco_changes.txt] {
  if {![regexp {^(\S+) (\S+)$} $line -> kind name]} {
    utl::error FLW 930 "Unknown line in 5_eco_changes.txt: $line"
  }
  switch $kind {
    added   { dict set patch_cells $name 1 }
    removed { dict set patch_removed $name 1 }
    default { utl::error FLW 930 "Unknown line in 5_eco_changes.txt: $line" }
  }
}

proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The STA pin of a database pin, looked up by name and checked both ways
proc sta_pin {iterm} {
  set pin [sta::find_pin [pin_key $iterm]]
  if {$pin eq "NULL" || $pin eq "" || [sta::sta_to_db_pin $pin] ne $iterm} {
    utl::error FLW 931 "No timing pin for [pin_key $iterm]"
  }
  return $pin
}

proc db_net_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

# An endpoint of 1.0 is a pin that the patch left on its 1.0 net
proc start_endpoint {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set inst [$::start_block findInst [[$iterm getInst] getName]]
  if {$inst eq "NULL"} {
    return 0
  }
  set start_net [[$inst findITerm [[$iterm getMTerm] getName]] getNet]
  return [expr {$start_net ne "NULL" && [$start_net getName] eq [[$iterm getNet] getName]}]
}

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

# --------------------------------------------------------------
# Slack report
# --------------------------------------------------------------

# Worst and total slack of each group at each corner. Paths are taken
# without -path_group, which drops endpoints of a clock's group here,
# and every path is read before the next timing query.
proc report_slacks {label} {
  utl::info FLW 920 "$label"
  foreach scene {slow fast} {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set worst [dict create]
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
                      -endpoint_path_count 1] {
        set group [path_group $path]
        set slack [get_property $path slack]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
          dict set worst $group $slack
        }
      }
      set total [dict create]
      set count [dict create]
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set group [path_group $path]
        if {![dict exists $total $group]} {
          dict set total $group 0.0
        }
        dict set total $group [expr {[dict get $total $group] + [get_property $path slack]}]
        dict incr count $group
      }
      foreach group [lsort [dict keys $worst]] {
        if {![dict exists $total $group]} {
          dict set total $group 0.0
          dict set count $group 0
        }
        utl::info FLW 921 [format "  %-4s %-5s %-12s WNS %9.2f ps  TNS %11.2f ps  %5d failing" \
          $scene $check $group [dict get $worst $group] [dict get $total $group] [dict get $count $group]]
      }
    }
  }
  report_start_endpoints
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::work/limits.rpt
  utl::info FLW 958 "  [llength [lsearch -all [read_lines $::work/limits.rpt] {*(VIOLATED)}]] pins break a\
 slew, capacitance or fanout limit"
}

proc path_group {path} {
  set role [$path check_role]
  if {$role in {setup hold}} {
    return [get_name [$path target_clk]]
  }
  return $role
}

# Setup and hold misses at endpoints of 1.0, which the patch never
# changed, with the worst five named
proc report_start_endpoints {} {
  foreach delay {max min} {
    set misses [dict create]
    foreach scene {slow fast} {
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {![start_endpoint $pin]} continue
        set name "[get_full_name $pin] ($scene)"
        dict set misses $name [get_property $path slack]
      }
    }
    set sorted [lsort -real -stride 2 -index 1 $misses]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    utl::info FLW 922 "  1.0 endpoints missing $check: [dict size $misses] [lrange $sorted 0 9]"
  }
}

report_slacks "Patched and routed"

# --------------------------------------------------------------
# Nets of 1.0 with loads of the patch
# --------------------------------------------------------------

# The patch takes nets of the 1.0 layout as inputs of its own gates,
# and each of those loads slows the 1.0 paths through the net. The
# nets here are those that kept 1.0 loads and gained new ones.
set loaded [dict create]
set enable_nets [dict create]
set enable_loads [dict create]
set skipped [dict create clock 0 scan_enable 0 no_start_load 0]
foreach name [read_lines $::env(RESULTS_DIR)/5_eco_touched.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 932 "Touched net $name is not in the database"
  }
  set start_net [$start_block findNet $name]
  if {$start_net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set start_pins [dict create]
  foreach iterm [$start_net getITerms] {
    dict set start_pins [pin_key $iterm] 1
  }
  set kept 0
  set new {}
  set enable 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      set enable 1
    }
    if {![$iterm isInputSignal]} continue
    if {[dict exists $start_pins [pin_key $iterm]]} {
      incr kept
    } else {
      lappend new $iterm
    }
  }
  if {![llength $new]} continue
  if {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets $name]} {
    dict incr skipped clock
  } elseif {$enable} {
    dict incr skipped scan_enable
    dict set enable_nets $name 1
    dict set enable_loads $name $new
  } elseif {!$kept} {
    dict incr skipped no_start_load
  } else {
    dict set loaded $name $new
  }
}
utl::info FLW 933 "[dict size $loaded] nets of 1.0 carry new loads; left as they are: [dict get $skipped clock]\
 clock nets, [dict get $skipped scan_enable] scan-enable nets (buffered only for a limit) and [dict get $skipped no_start_load] nets\
 that lost every 1.0 load"

# --------------------------------------------------------------
# Isolation buffers
# --------------------------------------------------------------

# Incremental global routing gives guides to the nets edited while it
# records. It also drops the wires of every net on a cell that changes
# master, even where the resizer put the old master back, so it is
# stopped around the swaps, the resizer makes no threshold swaps of its
# own, and every net whose wire it dropped is routed again.
set dropped [dict create]
proc end_incremental_route {} {
  set wired {}
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired $net
    }
  }
  global_route -end_incremental
  foreach net $wired {
    if {[$net getWire] eq "NULL"} {
      dict set ::dropped [$net getName] 1
    }
  }
}

global_route -start_incremental

# A net gets a buffer in front of its new loads when a pin on it breaks
# a slew, capacitance or fanout limit, or when it carries the most new
# loads of the nets on a 1.0 path that has less than the margin of
# setup slack at either corner. Each pass takes the worst path of each
# endpoint, so a further pass finds the next net on the paths that the
# buffers did not clear.
#
# The buffer goes next to the net's driver. The 1.0 net then keeps its
# 1.0 route plus a stub, and the buffer lands among 1.0 cells, on sites
# that the fillers left free. Placed among the new loads, the buffers
# of the address decode sat in the patch's densest cells, and the router
# could not reach their pins past the held wires in four rounds.
#
# A buffer that takes more than 16 loads is a BUFx4. A BUFx2 with the 42
# loads of an address decode net read 342 ps of slew once extracted,
# over the 320 ps limit, where the placement estimates had it below.
set isolation_cell       BUFx2_ASAP7_75t_L
set isolation_cell_large BUFx4_ASAP7_75t_L
set isolation_large      16
set isolation_margin     5.0
set isolated [dict create]

# A scan-enable net gets a buffer only for a limit, since it carries no
# functional path
proc isolation_targets {} {
  set targets [dict create]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::work/limits.rpt
  foreach line [read_lines $::work/limits.rpt] {
    if {![string match "*(VIOLATED)" $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [db_net_of $pin]
    if {$net eq "NULL"} continue
    if {[dict exists $::enable_loads [$net getName]] && ![dict exists $::loaded [$net getName]]} {
      dict set ::loaded [$net getName] [dict get $::enable_loads [$net getName]]
    }
    if {[dict exists $::loaded [$net getName]]} {
      dict set targets [$net getName] limit
    }
  }
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::isolation_margin] {
      if {![start_endpoint [get_property $path endpoint]]} continue
      set worst ""
      foreach pin [[$path path] pins] {
        set net [db_net_of $pin]
        if {$net eq "NULL" || ![dict exists $::loaded [$net getName]] ||
            [dict exists $::isolated [$net getName]] || [dict exists $::enable_nets [$net getName]]} continue
        set count [llength [dict get $::loaded [$net getName]]]
        if {$worst eq "" || $count > $most} {
          set worst [$net getName]
          set most $count
        }
      }
      if {$worst ne "" && ![dict exists $targets $worst]} {
        dict set targets $worst path
      }
    }
  }
  return [dict filter $targets script {name reason} {expr {![dict exists $::isolated $name]}}]
}

proc isolate {name} {
  set net [$::block findNet $name]
  set loads [dict get $::loaded $name]
  set sta_loads {}
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      utl::error FLW 934 "[pin_key $iterm] left $name before its isolation"
    }
    lappend sta_loads [sta_pin $iterm]
  }
  set drivers [concat \
    [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] \
    [lmap bterm [$net getBTerms] {if {[$bterm getIoType] eq "INPUT"} {set bterm} else continue}]]
  if {[llength $drivers] != 1} {
    utl::error FLW 928 "Net $name has [llength $drivers] drivers"
  }
  set box [[lindex $drivers 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set cell $::isolation_cell
  if {[llength $loads] > $::isolation_large} {
    set cell $::isolation_cell_large
  }
  set options [list -buffer_cell $cell -load_pins $sta_loads -location $location \
    -buffer_name eco_iso -net_name eco_iso_net]
  if {[llength $sta_loads] > 1} {
    lappend options -net [get_nets -of_objects [lindex $sta_loads 0]]
  }
  set buffer [insert_buffer {*}$options]
  dict set ::isolated $name [get_full_name $buffer]
}

for {set pass 1} {1} {incr pass} {
  set targets [isolation_targets]
  if {![dict size $targets]} break
  if {$pass > 6} {
    utl::error FLW 935 "Nets still to isolate after six passes: [dict keys $targets]"
  }
  foreach name [lsort [dict keys $targets]] {
    isolate $name
  }
  utl::info FLW 936 "Isolation pass $pass: [dict size $targets] nets,\
 [llength [lsearch -all [dict values $targets] limit]] for a limit: [lsort [dict keys $targets]]"
}
utl::info FLW 937 "[dict size $isolated] isolation buffers for [dict size $loaded] nets with new loads"
end_incremental_route
report_slacks "After the isolation buffers"

# --------------------------------------------------------------
# Setup by same-footprint swaps
# --------------------------------------------------------------

proc failing_cells {} {
  set cells [dict create]
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$path path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[regexp {^(clkbuf|delaybuf|clkload|macro_clkbuf)} $name]} continue
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        dict set cells $name $inst
      }
    }
  }
  return [lmap name [lsort [dict keys $cells]] {dict get $cells $name}]
}

# The SLVT twin must have the same outline and pin shapes, or the wires
# of the routed database would no longer meet its pins
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc same_footprint {from to} {
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  foreach mterm [$from getMTerms] {
    set twin [$to findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    if {[pin_shapes $mterm] ne [pin_shapes $twin]} {
      return 0
    }
  }
  return 1
}

proc swap_to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return 0
  }
  set master [$::db findMaster $twin]
  if {$master eq "NULL"} {
    utl::error FLW 938 "$name has no SLVT twin $twin"
  }
  if {![same_footprint [$inst getMaster] $master]} {
    utl::error FLW 939 "$twin differs from $name in outline or pins"
  }
  $inst swapMaster $master
  return 1
}

set swapped_cells {}

# Where a scan-enable net still breaks the slew or capacitance limit
# after its isolation, its driver gets the SLVT twin
report_check_types -max_slew -max_capacitance -violators > $work/limits.rpt
set drivers [dict create]
foreach line [read_lines $work/limits.rpt] {
  if {![string match "*(VIOLATED)" $line]} continue
  set pin [sta::find_pin [lindex $line 0]]
  if {$pin eq "NULL" || $pin eq ""} continue
  set net [db_net_of $pin]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] [$net getName]
    }
  }
}
foreach name [lsort [dict keys $drivers]] {
  if {[swap_to_slvt [$block findInst $name]]} {
    lappend swapped_cells $name
  } else {
    utl::warn FLW 959 "$name drives scan-enable net [dict get $drivers $name] over a limit and has no SLVT twin to take"
  }
}
utl::info FLW 929 "[llength $swapped_cells] scan-enable drivers to SLVT for slew"

for {set pass 0} {$pass < 10} {incr pass} {
  set swapped 0
  foreach inst [failing_cells] {
    if {[swap_to_slvt $inst]} {
      incr swapped
      lappend swapped_cells [$inst getName]
    }
  }
  if {!$swapped} break
}
utl::info FLW 940 "[llength $swapped_cells] cells to SLVT for setup"

proc report_slvt {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [lsearch -exact $::env(FILL_CELLS) [$master getName]] >= 0} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  utl::info FLW 955 [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
report_slvt
report_slacks "After the swaps"
global_route -start_incremental

# --------------------------------------------------------------
# Setup on the patch's own cells
# --------------------------------------------------------------

# Swaps cannot shorten the patch's new nets. The resizer may then size
# and buffer only the patch's cells and nets: every cell and net of the
# 1.0 layout is held, so that no 1.0 cell changes size or place and no
# 1.0 net gains a buffer. Buffer removal stays off, or it would take
# out the isolation buffers again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# A 1.0 cell that loads a patch net stays free in repair_design, which
# stops with RSZ-3006 when it buffers a net in front of a held load. It
# drives only held 1.0 nets, so nothing sizes it there, and it is held
# again for the setup repair. Every 1.0 master is checked afterwards.
set sinks [dict create]
foreach net [$block getNets] {
  if {[$start_block findNet [$net getName]] ne "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set sinks [[$iterm getInst] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $patch_cells $name] && [lsearch -exact [dict values $isolated] $name] < 0 &&
      ![dict exists $sinks $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$start_block findNet [$net getName]] ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Placement estimates read the wires into the patch's dense cells short,
# so the repair keeps a margin below the limits
repair_design -slew_margin 15 -cap_margin 15
foreach name [dict keys $sinks] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![dict exists $patch_cells $name] && ![$inst isDoNotTouch] &&
      [lsearch -exact [dict values $isolated] $name] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# Cells on paths that miss setup by more than a resize can recover are
# held as well, since those paths need a change of the patch's logic.
# The resizer would otherwise upsize and buffer along them for little
# gain, and each cell that it moves costs the router a pin to reach.
set repair_reach 100.0
set hopeless 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set outputs [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
  }]
  set slacks [lmap iterm $outputs {
    set slack [get_property [sta_pin $iterm] slack_max]
    if {[string is double -strict $slack]} {set slack} else continue
  }]
  if {![llength $slacks] || [tcl::mathfunc::min {*}$slacks] >= -$repair_reach} continue
  $inst setDoNotTouch 1
  lappend held $inst
  foreach iterm $outputs {
    if {![[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 1
      lappend held [$iterm getNet]
    }
  }
  incr hopeless
}
utl::info FLW 957 "$hopeless cells of the patch held on paths that miss setup by more than $repair_reach ps"
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down -skip_vt_swap \
  -skip_crit_vt_swap
foreach object $held {
  $object setDoNotTouch 0
}

set buffered {}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend buffered $name
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    if {![dict exists $patch_cells $name] && [lsearch -exact [dict values $isolated] $name] < 0} {
      utl::error FLW 941 "The resizer changed $name, a cell of 1.0"
    }
    lappend repaired $name
  }
}
utl::info FLW 942 "[llength $repaired] patch cells resized, [llength $buffered] buffers added for the patch's nets"
report_slvt
report_slacks "After the patch's own repair"

# --------------------------------------------------------------
# Hold by delay cells
# --------------------------------------------------------------

# The platform's dont_use pattern *xp* covers HB1xp67. insert_buffer
# takes the cell as given, and the master is checked after each one.
# An endpoint is left as it is when the delay cell would cost it its
# setup or when it sits on a clock or scan-enable net, which are never
# buffered, and it is then named in the log.
set hold_cell   HB1xp67_ASAP7_75t_L
set hold_target 2.0
set setup_cost  45.0
set hold_cells  {}

for {set pass 0} {$pass < 4} {incr pass} {
  set endpoints [dict create]
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $hold_target] {
      set pin [get_property $path endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  set inserted 0
  foreach name [lsort [dict keys $endpoints]] {
    set pin [dict get $endpoints $name]
    set net [db_net_of $pin]
    if {$net eq "NULL"} {
      utl::warn FLW 943 "Hold endpoint $name is a port and gets no delay cell"
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]] ||
        [lsearch -exact [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] SE] >= 0} {
      utl::warn FLW 944 "Hold endpoint $name is on clock or scan-enable net [$net getName] and gets no delay cell"
      continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $setup_cost} {
      utl::warn FLW 945 "Hold endpoint $name has $setup ps of setup slack and gets no delay cell"
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    set inst [sta::sta_to_db_inst $buffer]
    if {[[$inst getMaster] getName] ne $hold_cell} {
      utl::error FLW 946 "[$inst getName] became [[$inst getMaster] getName], not $hold_cell"
    }
    lappend hold_cells [$inst getName]
    incr inserted
  }
  if {!$inserted} break
}
utl::info FLW 947 "[llength $hold_cells] delay cells of $hold_cell inserted"
report_slacks "After the delay cells"

# --------------------------------------------------------------
# Legalize the new and resized cells
# --------------------------------------------------------------

# A resized cell moves only when its new master has another outline or
# other pins; a threshold swap keeps its place and wires
set movable [dict create]
foreach name [concat [dict values $isolated] $hold_cells $buffered] {
  dict set movable $name 1
}
foreach name $repaired {
  set inst [$block findInst $name]
  if {![same_footprint [$db findMaster [dict get $before $name]] [$inst getMaster]]} {
    dict set movable $name 1
  }
}
utl::info FLW 954 "[dict size $movable] cells to legalize"

remove_fillers
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM} && ![dict exists $movable [$inst getName]]} {
    lappend locked [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $locked {
  [lindex $item 0] setPlacementStatus [lindex $item 1]
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $movable $name] &&
      [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 948 "$name moved in legalization"
  }
}

# --------------------------------------------------------------
# Route the nets of the new and resized cells
# --------------------------------------------------------------

# A resized cell's nets are routed again even where it kept its place,
# because incremental global routing dropped their wires
set nets [dict create]
foreach name [concat [dict keys $movable] $repaired] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
foreach name [dict keys $nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
end_incremental_route
set extra {}
foreach name [lsort [dict keys $dropped]] {
  if {![dict exists $nets $name] && [$block findNet $name] ne "NULL"} {
    lappend extra $name
  }
}
utl::info FLW 956 "[dict size $nets] nets of new and resized cells, [llength $extra] more whose wires\
 incremental routing dropped: [lrange $extra 0 9]"
foreach name $extra {
  dict set nets $name 1
}
set route_start [clock seconds]
set released [eco_route_changed [lsort [dict keys $nets]] $work/route [dict keys $movable]]
utl::info FLW 949 [format "%d nets routed again in %.1f min" [dict size $nets] \
  [expr {([clock seconds] - $route_start) / 60.0}]]

# --------------------------------------------------------------
# Change list
# --------------------------------------------------------------

# A swapped or resized cell of the patch is listed once, as added
set new_cells [dict create]
foreach name [concat [dict values $isolated] $buffered $hold_cells] {
  dict set new_cells $name 1
}
set stream [open $::env(RESULTS_DIR)/5_eco_repair.txt w]
foreach name [lsort -unique [concat $swapped_cells $repaired]] {
  if {[dict exists $patch_cells $name]} {
    puts $stream "patch_resized $name"
  } elseif {![dict exists $new_cells $name]} {
    puts $stream "resized $name"
  }
}
foreach name [lsort [dict values $isolated]] {
  puts $stream "isolation $name"
}
foreach name [lsort $buffered] {
  puts $stream "buffer $name"
}
foreach name [lsort $hold_cells] {
  puts $stream "hold $name"
}
close $stream

# --------------------------------------------------------------
# Fill and check against the start database
# --------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every 1.0 cell but the fillers and those that the patch removed must
# be in its 1.0 place, and only the swapped cells may have a new master
set swapped_set [dict create]
foreach name $swapped_cells {
  dict set swapped_set $name 1
}
foreach start_inst [$start_block getInsts] {
  set name [$start_inst getName]
  set master [[$start_inst getMaster] getName]
  if {[dict exists $patch_removed $name] || [lsearch -exact $::env(FILL_CELLS) $master] >= 0} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "1.0 cell $name is missing"
  }
  if {[$inst getLocation] ne [$start_inst getLocation] || [$inst getOrient] ne [$start_inst getOrient]} {
    utl::error FLW 951 "1.0 cell $name moved"
  }
  if {[[$inst getMaster] getName] ne $master && ![dict exists $swapped_set $name]} {
    utl::error FLW 952 "1.0 cell $name changed from $master to [[$inst getMaster] getName]"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set stream [open $::env(RESULTS_DIR)/5_route.sdc w]
foreach file [list $::env(RESULTS_DIR)/5_eco_start.sdc $here/../constraints/prach_floor.sdc] {
  set source [open $file]
  puts $stream [read $source]
  close $source
}
close $stream

# --------------------------------------------------------------
# Timing on extracted parasitics
# --------------------------------------------------------------

# The estimates of the edited nets are replaced by an extraction of
# the written database, in a session of its own as in eco_extract.tcl
set extract_log $work/extract.log
set ::env(ECO_EXTRACT_DB) 5_route.odb
set ::env(ECO_EXTRACT_SPEF) eco_repair/5_route.spef
set openroad openroad
if {[info exists ::env(OPENROAD_EXE)]} {
  set openroad $::env(OPENROAD_EXE)
}
if {[catch {exec $openroad -no_init -no_splash -exit -threads [thread_count] $here/eco_extract.tcl \
              >& $extract_log}]} {
  utl::error FLW 953 "Extraction of 5_route.odb failed, see $extract_log"
}
foreach corner {slow fast} {
  read_spef -corner $corner $work/5_route.spef
}
report_slacks "Routed again and extracted"
odb::dbDatabase_destroy $start_db
