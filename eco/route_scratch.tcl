# ==============================================================
# route_scratch.tcl  Scratch session routing the ECO nets only
# ==============================================================

set work $::env(ECO_ROUTE_DIR)
lassign $::env(ECO_ROUTE_LAYERS) bottom_layer top_layer

foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $work/design.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_names {file} {
  set names {}
  set stream [open $file]
  foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $stream
  return $names
}

set routable [dict create]
foreach name [read_names $work/changed.nets] {
  dict set routable $name [$block findNet $name]
}

# Guides of the routed nets as the ECO's database holds them
set guides [dict create]
set stream [open $work/all.guide]
set name ""
while {[gets $stream line] >= 0} {
  if {$line eq "("} continue
  if {$line eq ")"} {
    set name ""
  } elseif {$name eq ""} {
    set name $line
  } elseif {[dict exists $routable $name]} {
    dict lappend guides $name $line
  }
}
close $stream

# --------------------------------------------------------------
# Hold the other nets as special wiring
# --------------------------------------------------------------

# The wire decoder gives no patch to Tcl, so patches are read from the
# wire's own data: an opcode 14 and its three operands, in order.
proc wire_rects {wire} {
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $rects
}

proc segment_box {layer width x1 y1 ext1 x2 y2 ext2} {
  set half [expr {$width / 2}]
  if {$y1 == $y2 && ($x1 != $x2 || [$layer getDirection] eq "HORIZONTAL")} {
    if {$x1 > $x2} {
      lassign [list $x2 $ext2 $x1 $ext1] x1 ext1 x2 ext2
    }
    return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}] \
      $odb::dbSBox_HORIZONTAL]
  }
  if {$x1 == $x2} {
    if {$y1 > $y2} {
      lassign [list $y2 $ext2 $y1 $ext1] y1 ext1 y2 ext2
    }
    return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}] \
      $odb::dbSBox_VERTICAL]
  }
  utl::error FLW 988 "Diagonal segment on [$layer getName] at ($x1 $y1)"
}

# Each segment, via and patch of the wire becomes a box of a special
# wire, which the router keeps and routes around. Segment boxes carry
# their extension and direction, and a shape type other than NONE,
# because the router extends NONE boxes by half their width.
proc hold_net {net} {
  set wire [$net getWire]
  set shapes {}
  if {$wire ne "NULL"} {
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
            set box [segment_box $layer $width {*}$last $x $y $ext]
            lappend shapes [list $layer {*}$box]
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
          lappend shapes [list $via $x $y]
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
            set rects [wire_rects $wire]
          }
          set rects [lassign $rects rect]
          lassign $last x y
          lassign $rect x1 y1 x2 y2
          set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          lappend shapes [list $layer {*}$box]
        }
        1 - 2 - 3 {
          utl::error FLW 988 "Net [$net getName] has a junction, short or virtual wire"
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  if {[llength $shapes]} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[llength $shape] == 3} {
        odb::dbSBox_create $swire {*}$shape COREWIRE
      } else {
        odb::dbSBox_create $swire {*}[lrange $shape 0 4] COREWIRE {*}[lrange $shape 5 end]
      }
    }
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routable [$net getName]]} continue
  hold_net $net
  incr held
}
utl::info FLW 986 "$held nets held as special wiring, [dict size $routable] nets to route"

# --------------------------------------------------------------
# Route
# --------------------------------------------------------------

# Incremental global routing leaves some new nets whose pins share a
# gcell with no guide, and the router skips a net without guides, so
# those get the gcells over their pins from the pin layer to the layer
# above the lowest routing layer.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set cover_top [expr {[[$tech findLayer $bottom_layer] getRoutingLevel] + 1}]
set covered {}
set stream [open $work/route.guide w]
dict for {name net} $routable {
  puts $stream $name
  puts $stream "("
  if {[dict exists $guides $name]} {
    puts $stream [join [dict get $guides $name] "\n"]
  } else {
    lappend covered $name
    set boxes [lmap term [concat [$net getITerms] [$net getBTerms]] {$term getBBox}]
    set x_low [lindex $grid_x [$grid getXIdx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]]]
    set y_low [lindex $grid_y [$grid getYIdx [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]]
    set x_high [lindex $grid_x [expr {[$grid getXIdx [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] + 1}]]
    set y_high [lindex $grid_y [expr {[$grid getYIdx [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] + 1}]]
    if {$x_high eq ""} {
      set x_high [$die xMax]
    }
    if {$y_high eq ""} {
      set y_high [$die yMax]
    }
    for {set level 1} {$level <= $cover_top} {incr level} {
      puts $stream "$x_low $y_low $x_high $y_high [[$tech findRoutingLayer $level] getName]"
    }
  }
  puts $stream ")"
}
close $stream
if {[llength $covered]} {
  utl::warn FLW 979 "[llength $covered] nets without global route guides get guides over their pins: [lrange $covered 0 9]"
}

set_routing_layers -signal $bottom_layer-$top_layer
read_guides $work/route.guide
set limit {}
if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
  set limit [list -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
}
detailed_route -output_drc $work/route_drc.rpt -verbose 1 {*}$limit

# Markers, the routed nets among their sources, and the held ones
set markers 0
set blocking {}
set again {}
set stream [open $work/route_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> items]} {
    foreach item [split [string trim $items] " "] {
      if {![string match net:* $item]} continue
      set net [$block findNet [string range $item 4 end]]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $routable [$net getName]]} {
        lappend again [$net getName]
      } elseif {[$net isSpecial]} {
        lappend blocking [$net getName]
      }
    }
  }
}
close $stream
set blocking [lsort -unique $blocking]
set again [lsort -unique $again]
utl::info FLW 979 "$markers markers left, [llength $again] routed and [llength $blocking] held nets among their sources"
set stream [open $work/markers w]
puts $stream $markers
close $stream
set stream [open $work/blocking.nets w]
puts $stream [join $blocking "\n"]
close $stream
set stream [open $work/marker.nets w]
puts $stream [join $again "\n"]
close $stream

# --------------------------------------------------------------
# New wires of the routed nets
# --------------------------------------------------------------

set stream [open $work/changed.route w]
dict for {name net} $routable {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 987 "Net $name has no wire after routing"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  unset -nocomplain rects
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        set path [expr {[llength $ops] - 1}]
      }
      11 {
        lset ops $path end+1 [[[$decoder getRule] getNonDefaultRule] getName]
      }
      4 {
        lappend ops [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend ops [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend ops [list via [[$decoder getVia] getName]]
      }
      7 {
        lappend ops [list techvia [[$decoder getTechVia] getName]]
      }
      8 {
        if {![info exists rects]} {
          set rects [wire_rects $wire]
        }
        set rects [lassign $rects rect]
        lappend ops [list rect {*}$rect]
      }
      1 - 2 - 3 {
        utl::error FLW 988 "Net $name has a junction, short or virtual wire"
      }
    }
  }
  puts $stream [list $name $ops]
}
close $stream
