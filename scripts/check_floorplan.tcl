# ==============================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ==============================================================

# make check-floorplan passes the placed database (PRACH_ODB), the
# floorplan step's outline report (PRACH_OUTLINE), the flow's settings
# as "NAME: value" lines (PRACH_SETTINGS) and a report path.

set utilization_target 52.0
set frozen_die         {0 0 262.224 165.510}
set frozen_core        {2.160 2.160 260.064 163.350}
set aspect_target      1.6
set density_limit      60.0
set slvt_limit         32.0
set halo               1.0
set chain_limit        350
set top_signal_layer   M7
set supply_pin_layer   M9

set failures 0
set lines {}

proc say {text} {
  upvar #0 lines lines
  lappend lines $text
  puts $text
}

proc verdict {ok label detail} {
  upvar #0 failures failures
  if {!$ok} { incr failures }
  say [format "%-5s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $label $detail]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The clock port that drives a clock pin, through buffers, inverters
# and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq {}} { return {} }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return {} }
    set net [$input getNet]
  }
  return {}
}

# The next link of a scan chain from a net: the SDFH whose SI it
# drives, else the scan output it reaches, looking through the buffers
# and inverters that repair may have put on the way
proc next_link {net} {
  set port {}
  set nets [list $net]
  for {set depth 0} {$depth <= 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          set port [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    set nets $next
  }
  return [expr {$port ne {} ? [list port $port] : {}}]
}

# The highest routing level that a routed wire reaches, read with the
# wire decoder: each path names its layer and each via its top layer
proc wire_top_level {wire} {
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 { set layer [$decoder getLayer] }
      6 { set layer [[$decoder getVia] getTopLayer] }
      7 { set layer [[$decoder getTechVia] getTopLayer] }
      default { continue }
    }
    if {[$layer getType] eq "ROUTING"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc run_checks {} {
  foreach name {utilization_target frozen_die frozen_core aspect_target density_limit slvt_limit
                halo chain_limit top_signal_layer supply_pin_layer} {
    upvar #0 $name $name
  }

  set odb_file [required PRACH_ODB]
  if {![file readable $odb_file]} { error "cannot read $odb_file" }
  set outline_file [required PRACH_OUTLINE]
  if {![file readable $outline_file]} { error "cannot read $outline_file" }

  set settings {}
  foreach line [split [required PRACH_SETTINGS] "\n"] {
    if {[regexp {^(\w+):\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
      error "flow setting $name missing from PRACH_SETTINGS"
    }
  }

  set stream [open $outline_file]
  set outline [read $stream]
  close $stream
  if {![regexp {utilization of the free core area\s+([0-9.]+) %} $outline -> outline_utilization]} {
    error "no utilization in $outline_file"
  }

  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$odb_file holds no design" }
  say "Floorplan and scan check of [$block getName], $odb_file"
  say ""

  set core [box_of [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set die [box_of [$block getDieArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set core_width  [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]

  # ------------------------------------------------------------
  # Instances
  # ------------------------------------------------------------

  set macros {}
  set cells {}
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced; continue }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  verdict [expr {$unplaced == 0}] "every instance placed" "$unplaced unplaced"
  if {![llength $macros]} { error "no macro in the design" }

  # ------------------------------------------------------------
  # Outline and utilization
  # ------------------------------------------------------------

  set macro_area 0.0
  foreach inst $macros { set macro_area [expr {$macro_area + [overlap [box_of [$inst getBBox]] $core]}] }
  set cell_area 0.0
  set logic_area 0.0
  set slvt 0
  set counted 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set area [overlap [box_of [$inst getBBox]] [box_of [$inst getBBox]]]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set logic_area [expr {$logic_area + $area}]
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  set free_area [expr {$core_width * $core_height - $macro_area}]
  set aspect [expr {$core_width / $core_height}]

  # The outline was fixed from 52% at the first RTL freeze and is kept
  # for a drop-in replacement, so a later netlist is judged by the
  # outline and its utilization is only reported.
  set outline_frozen 1
  foreach value [list $die_x0 $die_y0 $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1] \
          frozen [concat $frozen_die $frozen_core] {
    if {abs($value - $frozen) > 0.001} { set outline_frozen 0 }
  }
  verdict $outline_frozen "outline frozen at the RTL freeze" \
    [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
      $core_width $core_height]
  say [format "info  %-34s %.1f%% of the free core area (%.0f%% at the freeze)" "utilization at the floorplan" \
    $outline_utilization $utilization_target]
  verdict [expr {abs($aspect - $aspect_target) <= 0.01}] "core aspect ratio" \
    [format "%.3f (%.2f x %.2f um core, %.2f x %.2f um die)" $aspect $core_width $core_height \
      [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
  say [format "info  %-34s %.1f%% (%.0f um2 of cells, %.0f um2 free)" "utilization as placed" \
    [expr {100.0 * $logic_area / $free_area}] $logic_area $free_area]
  verdict [expr {100.0 * $slvt / max($counted, 1) <= $slvt_limit}] "SLVT share of cells" \
    [format "%.1f%% of %d cells (limit %.0f%%)" [expr {100.0 * $slvt / max($counted, 1)}] $counted $slvt_limit]

  # ------------------------------------------------------------
  # Macros
  # ------------------------------------------------------------

  set rows [$block getRows]
  if {![llength $rows]} { error "the design has no rows" }
  set site_width  [microns [[[lindex $rows 0] getSite] getWidth]]
  set row_height  [microns [[[lindex $rows 0] getSite] getHeight]]

  set bad_orientation {}
  set off_grid {}
  set loose {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend bad_orientation "[$inst getName] [$inst getOrient]" }
    if {![$inst isFixed]} { lappend loose [$inst getName] }
    lassign [box_of [$inst getBBox]] x0 y0
    set columns [expr {($x0 - $core_x0) / $site_width}]
    set tiers   [expr {($y0 - $core_y0) / $row_height}]
    if {abs($columns - round($columns)) > 1e-3 || abs($tiers - round($tiers)) > 1e-3} {
      lappend off_grid [$inst getName]
    }
  }
  verdict [expr {![llength $bad_orientation]}] "macro orientation R0 or MY" \
    "[llength $macros] macros [lrange $bad_orientation 0 3]"
  verdict [expr {![llength $off_grid]}] "macros on the placement grid" [lrange $off_grid 0 3]
  verdict [expr {![llength $loose]}] "macros fixed" [lrange $loose 0 3]

  # Keep-outs: no standard cell within the halo of a macro
  set intruders {}
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set zone [list [expr {$x0 - $halo + 1e-3}] [expr {$y0 - $halo + 1e-3}] [expr {$x1 + $halo - 1e-3}] [expr {$y1 + $halo - 1e-3}]]
    foreach cell $cells {
      if {[overlap [box_of [$cell getBBox]] $zone] > 0} { lappend intruders [$cell getName] }
    }
  }
  verdict [expr {![llength $intruders]}] "macro keep-outs of $halo um" "[llength $intruders] cells inside [lrange $intruders 0 2]"

  # ------------------------------------------------------------
  # Density by region
  # ------------------------------------------------------------

  # Bands follow the macro rows: the north row is bounded by the lowest
  # macro that touches the core's top edge, the south row by the
  # highest that touches its bottom edge. Each band is cut into west,
  # centre and east thirds, and every pin channel between two facing
  # macros is a region of its own.
  set north_y $core_y1
  set south_y $core_y0
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$y1 >= $core_y1 - 2.2} { set north_y [expr {min($north_y, $y0)}] }
    if {$y0 <= $core_y0 + 2.2} { set south_y [expr {max($south_y, $y1)}] }
  }
  set thirds [list $core_x0 [expr {$core_x0 + $core_width / 3}] [expr {$core_x0 + 2 * $core_width / 3}] $core_x1]

  set regions {}
  foreach {band y0 y1} [list north $north_y $core_y1 middle $south_y $north_y south $core_y0 $south_y] {
    foreach part {west centre east} index {0 1 2} {
      dict set regions "$band $part" [list [lindex $thirds $index] $y0 [lindex $thirds [expr {$index + 1}]] $y1]
    }
  }
  foreach left $macros {
    if {[$left getOrient] ne "MY"} continue
    lassign [box_of [$left getBBox]] lx0 ly0 lx1 ly1
    foreach right $macros {
      if {[$right getOrient] ne "R0"} continue
      lassign [box_of [$right getBBox]] rx0 ry0 rx1 ry1
      if {$rx0 > $lx1 && $rx0 - $lx1 < 20.0 && min($ly1, $ry1) > max($ly0, $ry0)} {
        set band [expr {$ly0 >= $north_y - 1e-3 ? "north" : $ly1 <= $south_y + 1e-3 ? "south" : "middle"}]
        dict set regions [format "%s channel at x %.0f" $band $lx1] \
          [list $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}]]
      }
    }
  }

  # Density is cell area over the region's area that macros leave
  # free, as utilization is, so the keep-out ring around each macro
  # counts as free. The share of the rows alone is shown beside it.
  set row_boxes [lmap row $rows {box_of [$row getBBox]}]
  # Fillers and decaps of a routed database take the free sites and are
  # no logic, so the density counts the cells that a placed database has
  set cell_boxes {}
  foreach cell $cells {
    if {[regexp {^(FILLER|DECAP)} [[$cell getMaster] getName]]} continue
    lappend cell_boxes [box_of [$cell getBBox]]
  }
  set macro_boxes [lmap inst $macros {box_of [$inst getBBox]}]

  # The specification's limit holds at placement. A routed database
  # also holds the clock tree and the repairs of the later stages (the
  # 1.0 final database reads 66.4% in a pin channel whose placement read
  # under 60%), so there the regions are reported and not judged.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  say ""
  say [format "%-5s %-34s %9s %9s %8s %8s" "" "region" "cells um2" "free um2" "density" "of rows"]
  set worst 0.0
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach box $macro_boxes { set free [expr {$free - [overlap $box $region]}] }
    set used 0.0
    foreach box $cell_boxes { set used [expr {$used + [overlap $box $region]}] }
    set room 0.0
    foreach box $row_boxes { set room [expr {$room + [overlap $box $region]}] }
    set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
    set row_share [expr {$room > 0 ? 100.0 * $used / $room : 0.0}]
    set worst [expr {max($worst, $density)}]
    set ok [expr {$density <= $density_limit}]
    if {!$ok && !$routed} { incr ::failures }
    set mark [expr {$ok ? "" : $routed ? "over" : "FAIL"}]
    say [format "%-5s %-34s %9.0f %9.0f %7.1f%% %7.1f%%" $mark $name $used $free $density $row_share]
  }
  say ""
  if {$routed} {
    say [format "info  %-34s %s" "density by region" [format "worst %.1f%% on a routed database (limit %.0f%% at\
 placement, not judged here)" $worst $density_limit]]
  } else {
    verdict [expr {$worst <= $density_limit}] "density by region" [format "worst %.1f%% (limit %.0f%%)" $worst $density_limit]
  }

  # ------------------------------------------------------------
  # Pins by interface
  # ------------------------------------------------------------

  set centre_x0 [expr {$die_x0 + 0.35 * ($die_x1 - $die_x0)}]
  set centre_x1 [expr {$die_x0 + 0.65 * ($die_x1 - $die_x0)}]
  set half_y    [expr {($die_y0 + $die_y1) / 2}]
  set misplaced {}
  set high_layer {}
  set unplaced_pins {}
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend unplaced_pins $name; continue }
    set boxes [[lindex $pins 0] getBoxes]
    if {![llength $boxes]} { lappend unplaced_pins $name; continue }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_of $box] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]

    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne $supply_pin_layer} { lappend misplaced "$name on $layer" }
      lappend supply_pins $name
      continue
    }
    set layer_number [[$box getTechLayer] getRoutingLevel]
    if {$layer_number > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
      lappend high_layer "$name on $layer"
    }

    set edge [expr {$x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" :
                    $y0 <= $die_y0 + 1e-3 ? "south" : $y1 >= $die_y1 - 1e-3 ? "north" : "inside"}]
    switch -glob -- $name {
      in_l_*  { set ok [expr {$edge eq "west" && $y >= $half_y}] }
      in_s_*  { set ok [expr {$edge eq "west" && $y < $half_y}] }
      rpt_*   { set ok [expr {$edge eq "east"}] }
      ahb_*   { set ok [expr {$edge eq "south"}] }
      clk - hclk - rst_n { set ok [expr {$edge eq "south" && $x >= $centre_x0 && $x <= $centre_x1}] }
      scan_*  { set ok [expr {$edge eq "north"}] }
      default { set ok 0 }
    }
    if {!$ok} { lappend misplaced "$name ($edge)" }
  }
  verdict [expr {![llength $unplaced_pins]}] "every pin placed" "[llength $unplaced_pins] unplaced [lrange $unplaced_pins 0 3]"
  verdict [expr {![llength $misplaced]}] "pin sides by interface" "[llength $misplaced] misplaced [lrange $misplaced 0 5]"
  verdict [expr {[llength $supply_pins] >= 2}] "supply pins on $supply_pin_layer" [lsort -unique $supply_pins]

  # ------------------------------------------------------------
  # Routing layers
  # ------------------------------------------------------------

  verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_signal_layer}] "top signal layer" \
    "MAX_ROUTING_LAYER = [dict get $settings MAX_ROUTING_LAYER]"
  verdict [expr {![llength $high_layer]}] "signal pins at or below $top_signal_layer" \
    "IO_PLACER_H = [dict get $settings IO_PLACER_H], IO_PLACER_V = [dict get $settings IO_PLACER_V] [lrange $high_layer 0 3]"

  set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
  set high_signal {}
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} { dict set supply_layers [$layer getName] 1 }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[wire_top_level $wire] > $top_level} {
      lappend high_signal [$net getName]
    }
  }
  verdict [expr {![llength $high_signal]}] "signal wires at or below $top_signal_layer" "[llength $high_signal] nets above"
  verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "supply straps on M8 and M9" \
    "supply layers [lsort [dict keys $supply_layers]]"

  # ------------------------------------------------------------
  # Scan chains
  # ------------------------------------------------------------

  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  verdict [expr {![llength $plain_flops]}] "every flip-flop a scan flip-flop" \
    "[dict size $scan_flops] SDFH, [llength $plain_flops] others [lrange $plain_flops 0 2]"

  set stitched 0
  dict for {name inst} $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
  }
  if {$stitched == 0} {
    say "info  scan chains                        not stitched yet"
    return
  }

  set domain_of {}
  dict for {name inst} $scan_flops {
    dict set domain_of $name [clock_source [$inst findITerm CLK]]
  }

  set visited {}
  set chain_domain {}
  set chain_faults {}
  set chain_count 0
  set longest 0
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set ends_at {}
    while {$net ne "NULL" && [llength $chain] <= 4 * $chain_limit} {
      lassign [next_link $net] kind target
      if {$kind eq "flop"} {
        lappend chain [$target getName]
        set net [[$target findITerm QN] getNet]
      } else {
        set ends_at $target
        break
      }
    }
    if {[llength $chain] && $ends_at ne "scan_out\[$index\]"} {
      lappend chain_faults "chain $index ends at {$ends_at}, not at its scan_out"
    }
    if {![llength $chain]} continue
    incr chain_count
    set longest [expr {max($longest, [llength $chain])}]

    set domains [lsort -unique [lmap name $chain {dict get $domain_of $name}]]
    if {[llength $chain] > $chain_limit} { lappend chain_faults "chain $index holds [llength $chain]" }
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} { lappend chain_faults "chain $index clocks {$domains}" }
    dict set chain_domain $index [lindex $domains 0]

    # A synchronizer's first stage is the register meta of sync_2ff or
    # reset_sync. Its chain must go on straight into the next stage of
    # the same synchronizer, so that it feeds nothing else.
    foreach name $chain position [lrange $chain 1 end] {
      if {![regexp {^(.*)\.meta(\$.*)?$} $name -> owner]} continue
      if {$position eq ""} {
        lappend chain_faults "chain $index ends on first stage $name"
      } elseif {[string first "$owner." $position] != 0} {
        lappend chain_faults "chain $index: $name is followed by $position"
      }
    }
    foreach name $chain { dict set visited $name 1 }
  }
  verdict [expr {$chain_count > 0 && [dict size $visited] == [dict size $scan_flops]}] "every scan flip-flop in a chain" \
    "[dict size $visited] of [dict size $scan_flops] in $chain_count chains"
  verdict [expr {![llength $chain_faults]}] "chains of at most $chain_limit, one clock" \
    "longest $longest [lrange $chain_faults 0 3]"

  # Each domain's flip-flops within the places of its own chains
  set flops_of {}
  set chains_of {}
  dict for {name domain} $domain_of { dict incr flops_of $domain }
  dict for {name domain} $chain_domain { dict incr chains_of $domain }
  dict for {domain flops} $flops_of {
    set chains [expr {[dict exists $chains_of $domain] ? [dict get $chains_of $domain] : 0}]
    verdict [expr {$flops <= $chains * $chain_limit}] "flip-flops of $domain in its chains" \
      [format "%d of %d places (%d %s)" $flops [expr {$chains * $chain_limit}] $chains [expr {$chains == 1 ? "chain" : "chains"}]]
  }
}

# --------------------------------------------------------------
# Run
# --------------------------------------------------------------

if {[catch {run_checks} message]} {
  puts "check_floorplan: FAIL $message"
  exit 1
}

if {[info exists ::env(PRACH_REPORT)] && $::env(PRACH_REPORT) ne ""} {
  set stream [open $::env(PRACH_REPORT) w]
  puts $stream [join $lines "\n"]
  close $stream
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
