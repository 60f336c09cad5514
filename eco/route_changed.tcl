# ==============================================================
# route_changed.tcl  Detailed routing of the nets an ECO changed
# ==============================================================

# detailed_route in the ECO's own session takes every net with a wire
# as its work: it track-assigns the 1.0 guides of all nets, tiles the
# whole die in its first passes and stops with DRT-1231 on pins of nets
# the ECO never touched. The changed nets are therefore routed in a
# scratch session from the DEF, where every other net is special with
# its wires fixed, and only their new wires are copied back.
#
# eco_route_changed expects the cells legalized and guides for the
# changed nets from global_route -end_incremental after the edits (kept
# in the database, so that may have run in an earlier session). It
# returns the unchanged nets it had to release and route again. The
# LEFs come from the flow's environment.

set ::eco_route_scratch [file join [file dirname [file normalize [info script]]] route_scratch.tcl]

proc eco_read_names {file} {
  set stream [open $file]
  set names [lsearch -all -inline -not -exact [split [string trim [read $stream]] "\n"] ""]
  close $stream
  return $names
}

# Copy the wires that a scratch session returned into the database
proc eco_copy_wires {file nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set copied 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign $line name ops
    if {![dict exists $nets $name]} {
      utl::error FLW 997 "The scratch session returned a wire for $name, which it was not given"
    }
    set net [dict get $nets $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    foreach op $ops {
      switch [lindex $op 0] {
        path {
          lassign $op - layer type rule
          set layer [$tech findLayer $layer]
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            set ndr [$block findNonDefaultRule $rule]
            if {$ndr eq "NULL"} {
              set ndr [$tech findNonDefaultRule $rule]
            }
            $encoder newPath $layer $type [$ndr getLayerRule $layer]
          }
        }
        point {
          $encoder addPoint {*}[lrange $op 1 end]
        }
        techvia {
          $encoder addTechVia [$tech findVia [lindex $op 1]]
        }
        via {
          set via [$block findVia [lindex $op 1]]
          if {$via eq "NULL"} {
            utl::error FLW 998 "Via [lindex $op 1] of net $name is not in the database"
          }
          $encoder addVia $via
        }
        rect {
          $encoder addRect {*}[lrange $op 1 end]
        }
      }
    }
    $encoder end
    incr copied
  }
  close $stream
  if {$copied != [dict size $nets]} {
    utl::error FLW 999 "[dict size $nets] nets given, [expr {[dict size $nets] - $copied}] came back unrouted"
  }
}

# --------------------------------------------------------------
# Held wires over new cells
# --------------------------------------------------------------

# The scratch session holds every other net as special wiring, and the
# router reports no conflict between two fixed shapes: a held wire and
# a cell. In run 12, 1.0 wires that the ECO's legalization left over
# new cells' M1 pins and M2 shapes gave 240 markers and 74 shorts at
# sign-off while the ECO router reported none. A held net whose M1, V1
# or M2 shapes come within a pitch of a new or moved cell's shapes on
# the same layer is therefore routed again with the changed nets. A
# pitch (36 nm) covers M2's spacing, end-of-line and keep-out rules
# (18, 31 and 25 nm).
set ::eco_cover_layers {M1 V1 M2}
set ::eco_cover_bloat 0.036

proc eco_wire_rects {wire} {
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $rects
}

# A cell's signal pin and obstruction boxes on the checked layers, in
# the block's coordinates
proc eco_cell_boxes {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set orient [$inst getOrient]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  set boxes {}
  foreach box $shapes {
    if {[$box isVia]} {
      utl::error FLW 984 "[$master getName] has a via among its pin or obstruction shapes"
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ni $::eco_cover_layers} continue
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    switch $orient {
      R0   { set box [list [expr {$x0 + $bx0}] [expr {$y0 + $by0}] [expr {$x0 + $bx1}] [expr {$y0 + $by1}]] }
      MX   { set box [list [expr {$x0 + $bx0}] [expr {$y0 + $height - $by1}] [expr {$x0 + $bx1}] [expr {$y0 + $height - $by0}]] }
      MY   { set box [list [expr {$x0 + $width - $bx1}] [expr {$y0 + $by0}] [expr {$x0 + $width - $bx0}] [expr {$y0 + $by1}]] }
      R180 { set box [list [expr {$x0 + $width - $bx1}] [expr {$y0 + $height - $by1}] \
                           [expr {$x0 + $width - $bx0}] [expr {$y0 + $height - $by0}]] }
      default { utl::error FLW 984 "[$inst getName] has orientation $orient" }
    }
    lappend boxes [list $layer {*}$box]
  }
  return $boxes
}

# Held nets (with a wire, not in routed) whose checked shapes come
# within the bloat of the given cells' shapes
proc eco_covered_nets {cells routed} {
  set block [ord::get_db_block]
  set bloat [ord::microns_to_dbu $::eco_cover_bloat]
  set bin [ord::microns_to_dbu 1.0]
  set bins [dict create]
  set count 0
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 984 "Cell $name is not in the database"
    }
    foreach box [eco_cell_boxes $inst] {
      lassign $box layer x0 y0 x1 y1
      set box [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
      for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
        for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
          dict lappend bins "$layer $bx $by" $box
        }
      }
      incr count
    }
  }
  set covered {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach shape [eco_wire_boxes $net $wire] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni $::eco_cover_layers} continue
      for {set bx [expr {$x0 / $bin}]} {!$hit && $bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {!$hit && $by <= $y1 / $bin} {incr by} {
          if {![dict exists $bins "$layer $bx $by"]} continue
          foreach box [dict get $bins "$layer $bx $by"] {
            lassign $box cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend covered [$net getName]
    }
  }
  utl::info FLW 985 "[llength $cells] new or moved cells, $count shapes on $::eco_cover_layers;\
 [llength $covered] held nets come within $::eco_cover_bloat um of them"
  return $covered
}

# Every box of a routed wire, as {layer x0 y0 x1 y1}: segments with
# their extensions, via boxes on each of their layers, and patches
proc eco_wire_boxes {net wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set rule NULL
        set last {}
      }
      11 {
        set rule [[$decoder getRule] getNonDefaultRule]
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $last]} {
          lassign $last lx ly lext
          set half [expr {$width / 2}]
          if {$lx == $x} {
            set ya [expr {min($ly, $y)}]
            set yb [expr {max($ly, $y)}]
            set ea [expr {$ly <= $y ? $lext : $ext}]
            set eb [expr {$ly <= $y ? $ext : $lext}]
            lappend boxes [list [$layer getName] [expr {$x - $half}] [expr {$ya - $ea}] [expr {$x + $half}] [expr {$yb + $eb}]]
          } elseif {$ly == $y} {
            set xa [expr {min($lx, $x)}]
            set xb [expr {max($lx, $x)}]
            set ea [expr {$lx <= $x ? $lext : $ext}]
            set eb [expr {$lx <= $x ? $ext : $lext}]
            lappend boxes [list [$layer getName] [expr {$xa - $ea}] [expr {$y - $half}] [expr {$xb + $eb}] [expr {$y + $half}]]
          } else {
            utl::error FLW 984 "Net [$net getName] has a diagonal segment on [$layer getName] at ($x $y)"
          }
        }
        set last [list $x $y $ext]
      }
      6 - 7 {
        if {$op == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $last x y
        foreach box [$via getBoxes] {
          set via_layer [$box getTechLayer]
          if {$via_layer eq "NULL"} continue
          lappend boxes [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
      }
      8 {
        if {![info exists rects]} {
          set rects [eco_wire_rects $wire]
        }
        set rects [lassign $rects rect]
        lassign $last x y
        lassign $rect x1 y1 x2 y2
        lappend boxes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      1 - 2 - 3 {
        utl::error FLW 984 "Net [$net getName] has a junction, short or virtual wire"
      }
    }
  }
  return $boxes
}

proc eco_route_changed {names work {fresh {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  file mkdir $work

  # Changed nets
  set routed [dict create]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 990 "ECO net $name is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      utl::error FLW 991 "ECO net $name is a supply net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[$net getTermCount] > 1} {
      dict set routed $name $net
    }
  }

  # The scratch session holds only the wires it is given
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 992 "[llength $open] unlisted nets have no wire: [lrange $open 0 9]"
  }

  # Held wires over the new and moved cells go too
  set released {}
  if {[llength $fresh]} {
    foreach name [eco_covered_nets $fresh $routed] {
      set net [$block findNet $name]
      odb::dbWire_destroy [$net getWire]
      dict set routed $name $net
      lappend released $name
    }
  }

  # Scratch sessions. A held wire over a new cell's pins can leave a pin
  # without access, and the router then repeats its passes to the last
  # one on a short it cannot move. In run 10 the second round of 2,178
  # nets was down to 1 marker by its ninth pass and gained nothing in
  # the next 50, whose whole-die passes took up to ten minutes each, and
  # a third round that routed all its nets from the start was back at
  # 4,088 markers. A round therefore stops after 12 passes and its wires
  # are copied back in any case. The next round routes only the nets in
  # a marker left, the held nets among the markers' sources losing their
  # wires too; every other net keeps the wire of the earlier round and
  # is held. The router keeps its pin access from one run to the next
  # in a session, so each round is a session of its own.
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  set ::env(ECO_ROUTE_DIR) $work
  set ::env(ECO_ROUTE_LEFS) $lefs
  set ::env(ECO_ROUTE_LAYERS) [list \
    [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
  set ::env(ECO_ROUTE_END_ITER) 12
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  write_guides $work/all.guide

  set round_nets $routed
  for {set round 1} {1} {incr round} {
    set stream [open $work/changed.nets w]
    puts $stream [join [dict keys $round_nets] "\n"]
    close $stream
    write_def $work/design.def
    foreach file {markers blocking.nets marker.nets changed.route route_drc.rpt} {
      file delete $work/$file
    }

    set command [list $openroad -no_init -no_splash -exit -threads [thread_count] $::eco_route_scratch]
    if {[file executable /usr/bin/time]} {
      set command [list /usr/bin/time -v -o $work/route$round.time {*}$command]
    }
    utl::info FLW 994 "Round $round: [dict size $round_nets] nets in a scratch session, log $work/route$round.log"
    if {[catch {exec {*}$command >& $work/route$round.log}]} {
      utl::error FLW 995 "The scratch session failed, see $work/route$round.log"
    }
    eco_copy_wires $work/changed.route $round_nets
    file copy -force $work/route_drc.rpt $work/route$round.drc

    set stream [open $work/markers]
    set markers [string trim [read $stream]]
    close $stream
    if {$markers == 0} break
    if {$round == 6} {
      utl::error FLW 996 "$markers router markers left after round $round, see $work/route_drc.rpt"
    }
    set blocking [eco_read_names $work/blocking.nets]
    set again [eco_read_names $work/marker.nets]
    set round_nets [dict create]
    foreach name [concat $again $blocking] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set round_nets $name $net
    }
    foreach name $blocking {
      if {![dict exists $routed $name]} {
        dict set routed $name [$block findNet $name]
        lappend released $name
      }
    }
    if {![dict size $round_nets]} {
      utl::error FLW 996 "$markers router markers left after round $round with no net among their sources, see $work/route_drc.rpt"
    }
    utl::info FLW 994 "Round $round left $markers markers: [llength $again] routed nets again, [llength $blocking] held nets released: $blocking"
  }
  unset -nocomplain ::env(ECO_ROUTE_END_ITER)

  set copied 0
  dict for {name net} $routed {
    if {[$net getWire] ne "NULL"} {
      incr copied
    }
  }
  if {$copied != [dict size $routed]} {
    utl::error FLW 999 "[dict size $routed] nets given, [expr {[dict size $routed] - $copied}] came back unrouted"
  }
  utl::info FLW 989 "[expr {$copied - [llength $released]}] ECO nets and [llength $released] released nets routed, no router marker left"
  if {[llength $released]} {
    utl::info FLW 989 "Released: [lrange $released 0 19]"
  }
  set stream [open $work/routed.nets w]
  puts $stream [join [lsort [dict keys $routed]] "\n"]
  close $stream
  return $released
}
