# ==============================================================
# layout_picture.tcl  PNG of a placed or routed database
# ==============================================================

# Run as: openroad -exit scripts/layout_picture.tcl with PICTURE_ODB
# and PICTURE_PNG set, and QT_QPA_PLATFORM=offscreen. The picture is
# drawn by the GUI in a second step, which the batch session starts.
foreach name {PICTURE_ODB PICTURE_PNG} {
  if {![info exists ::env($name)]} {
    puts stderr "layout_picture: $name is not set"
    exit 1
  }
}
if {![file exists $::env(PICTURE_ODB)]} {
  puts stderr "layout_picture: no database $::env(PICTURE_ODB)"
  exit 1
}

read_db $::env(PICTURE_ODB)

set drawing [file join [file dirname [info script]] layout_picture_gui.tcl]
gui::show "source $drawing" false

if {![file exists $::env(PICTURE_PNG)]} {
  puts stderr "layout_picture: no picture was written"
  exit 1
}
