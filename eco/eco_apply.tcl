# ==============================================================
# eco_apply.tcl  Functional patch into the 1.0 routed database
# ==============================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
package require json

set block [ord::get_db_block]
set db    [ord::get_db]

set stream [open $::env(ECO_PATCH)]
set patch  [json::json2dict [read $stream]]
close $stream

# Names as the routed database holds them: brackets inside an escaped
# Verilog name are stored with a backslash
proc escaped {name} {
  regsub -all {([][])} $name {\\\1} name
  return $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  utl::error FLW 960 "Net $name of the patch is not in the database"
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Loads of each input port's net as 1.0 left them: the port's own
# buffer, by the 1.0 electrical rules
set port_loads [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set keys [dict create]
  foreach iterm [$net getITerms] {
    dict set keys "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
  dict set port_loads [$net getName] $keys
}

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------
# New cells and nets
# --------------------------------------------------------------

foreach name [dict get $patch new_nets] {
  odb::dbNet_create $block $name
}

set added {}
set new_flops {}
foreach cell [dict get $patch new_cells] {
  set name   [dict get $cell name]
  set master [dict get $cell master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set master "SDFHx${drive}_ASAP7_75t_${flavour}"
    lappend new_flops [escaped $name]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "Cannot create $name ($master)"
  }
  lappend added [$inst getName]
  dict for {pin net_name} [dict get $cell pins] {
    if {$net_name eq "null"} continue
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# --------------------------------------------------------------
# Changed endpoints
# --------------------------------------------------------------

foreach item [dict get $patch reconnect] {
  set inst [find_inst [dict get $item inst]]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "Endpoint [dict get $item inst] is not in the database"
  }
  set iterm [$inst findITerm [dict get $item pin]]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net [dict get $item net]]
  $iterm connect $net
  touch $net
}
utl::info FLW 970 "[llength $added] cells added, [llength [dict get $patch reconnect]] endpoints reconnected"

# --------------------------------------------------------------
# Port nets
# --------------------------------------------------------------

# Synthesis of the patched RTL proves the 1.0 input buffers' outputs
# equal to their ports, so the patch may take a port's own net. Every
# port keeps its single buffer: a load that the patch put on a port
# net moves to that buffer's output, which carries the same value.
set moved_loads 0
dict for {name keys} $port_loads {
  set net [$block findNet $name]
  set fresh {}
  set buffer ""
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $keys $key]} {
      lappend fresh $iterm
    } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {![llength $fresh]} continue
  if {$buffer eq "" || [dict size $keys] != 1} {
    utl::error FLW 966 "Port net $name gains patch loads and has no single 1.0 buffer"
  }
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $fresh {
    $iterm disconnect
    $iterm connect $output
    incr moved_loads
  }
  # The port net has its 1.0 pins again, but incremental global
  # routing drops the wire of every net edited while it records, so it
  # is routed again as well
  touch $net
  touch $output
  utl::info FLW 975 "[llength $fresh] patch loads of port net $name moved to [$output getName] behind [$buffer getName]"
}
utl::info FLW 975 "$moved_loads patch loads moved from port nets to their buffers' outputs"

# --------------------------------------------------------------
# First places
# --------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells that it
# shares nets with; a few rounds settle chains of new cells.
set placed [dict create]
foreach name $added {
  dict set placed $name 0
}
for {set round 0} {$round < 6} {incr round} {
  foreach name $added {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getName] in {scan_en}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $placed $other_name] && ![dict get $placed $other_name]} continue
        if {[[$other_inst getMaster] isBlock]} continue
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $name 1
    }
  }
}
foreach name $added {
  if {![dict get $placed $name]} {
    utl::error FLW 963 "New cell $name has no placed neighbour"
  }
}

# --------------------------------------------------------------
# Clock leaves of the new flip-flops
# --------------------------------------------------------------

# Each new flip-flop hangs on the nearest leaf of its own gate's tree
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[$master isSequential] || [$master isBlock]} {
        set has_sink 1
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

# Each new flip-flop hangs on the nearest leaf of its own gate's tree
# that has taken fewer than leaf_share of them. In run 12 the floor
# flip-flops stayed at the mean place of their data, 17 to 47 um from
# their leaves' drivers, and their clock pins saw 115 ps of slew at the
# typical corner against a limit of 60. A flip-flop farther than
# leaf_reach from its leaf's driver therefore starts at that driver,
# among the leaf's own sinks, and legalization puts it on the nearest
# free site. The floor registers' outputs have two cycles into the
# limit, so the longer data wires fall on paths with room to spare.
set leaf_share 8
set leaf_reach [ord::microns_to_dbu 8.0]
set leaf_taken [dict create]
foreach name $new_flops {
  set flop [$block findInst $name]
  set clock_pin [$flop findITerm CLK]
  set root [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$flop getLocation] fx fy
  set candidates {}
  foreach leaf [tree_leaves $root] {
    lassign [driver_location $leaf] lx ly
    lappend candidates [list [expr {abs($lx - $fx) + abs($ly - $fy)}] $leaf $lx $ly]
  }
  if {![llength $candidates]} {
    utl::error FLW 964 "No clock leaf under [$root getName] for $name"
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance leaf lx ly
    set key [$leaf getName]
    if {![dict exists $leaf_taken $key] || [dict get $leaf_taken $key] < $leaf_share} {
      set best $leaf
      dict incr leaf_taken $key
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "Every clock leaf under [$root getName] has $leaf_share new flip-flops; none left for $name"
  }
  $clock_pin connect $best
  touch $best
  set moved ""
  if {$distance > $leaf_reach} {
    $flop setLocation $lx $ly
    set moved ", moved to the driver"
  }
  utl::info FLW 971 [format "%s on %s, %.1f um from its driver%s" $name [$best getName] \
    [ord::dbu_to_microns $distance] $moved]
}

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

# A new flip-flop goes into the chain just ahead of the nearest old
# flip-flop on the same clock leaf, which keeps it in its gate's chains.
set enable_net [find_net scan_en]
foreach name $new_flops {
  set flop [$block findInst $name]
  set leaf [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] fx fy
  set next ""
  set best_distance 0
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $flop || [lsearch -exact $new_flops [$other getName]] >= 0} continue
    if {[$other findITerm SI] eq "NULL"} continue
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$next eq "" || $distance < $best_distance} {
      set next $other
      set best_distance $distance
    }
  }
  if {$next eq ""} {
    utl::error FLW 965 "No scan flip-flop on the leaf of $name"
  }
  set next_input [$next findITerm SI]
  set chain_net [$next_input getNet]
  $next_input disconnect
  [$flop findITerm SI] connect $chain_net
  set output [[$flop findITerm QN] getNet]
  $next_input connect $output
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  touch $chain_net
  touch $output
  touch [[$next findITerm SE] getNet]
  utl::info FLW 972 "$name scans into [$next getName]"
}

# --------------------------------------------------------------
# Dead gates
# --------------------------------------------------------------

# Only cells behind nets that the patch changed are candidates, so
# that nothing else of the 1.0 netlist goes
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set removed {}
set queue {}
foreach net [dict values $touched] {
  lappend queue [net_driver $net]
}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || [lsearch -exact $removed [$inst getName]] >= 0} continue
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
  if {[$master getType] ne "CORE"} continue
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {!$outputs || $used} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
    if {[$iterm isInputSignal]} {
      set before [net_driver $net]
      $iterm disconnect
      lappend queue $before
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
utl::info FLW 973 "[llength $removed] dead cells removed"

# Nets left with no pin go, with their wires
set dead_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dead_nets
  }
}

# --------------------------------------------------------------
# Legalize the new cells only
# --------------------------------------------------------------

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

# --------------------------------------------------------------
# Wires of the touched nets
# --------------------------------------------------------------

foreach net [dict values $touched] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set stream [open $::env(RESULTS_DIR)/5_eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
set stream [open $::env(RESULTS_DIR)/5_eco_changes.txt w]
foreach name $added {
  puts $stream "added $name"
}
foreach name $removed {
  puts $stream "removed $name"
}
close $stream
utl::info FLW 974 "[dict size $touched] nets to route, $dead_nets nets removed"

orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
