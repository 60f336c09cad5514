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

proc eco_route_changed {names work} {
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

  set released {}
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
  return $released
}
