# ==============================================================
# handoff_abstract.tcl  Abstract LEF and netlist of the block
# ==============================================================

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc finish {partial output} {
  if {![file exists $partial] || [file size $partial] == 0} {
    error "nothing was written to $partial"
  }
  file rename -force $partial $output
  puts "handoff_abstract: wrote $output ([file size $output] bytes)"
}

proc write_views {} {
  set odb_file [required PRACH_ODB]
  set lef_file [required PRACH_LEF]
  set netlist  [required PRACH_NETLIST]
  if {![file readable $odb_file]} { error "cannot read $odb_file" }

  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$odb_file holds no design" }

  # ------------------------------------------------------------
  # Abstract
  # ------------------------------------------------------------

  # The supply pins are the M9 straps of the grid
  set supply {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend supply [$bterm getName] [[$box getTechLayer] getName]
      }
    }
  }
  if {![dict exists $supply VDD] || ![dict exists $supply VSS]} {
    error "the block has no VDD and VSS pins"
  }
  dict for {name layers} $supply {
    if {[lsort -unique $layers] ne "M9"} {
      error "supply pin $name is on [lsort -unique $layers], not on M9 alone"
    }
    puts "handoff_abstract: $name has [llength $layers] shapes on M9"
  }

  write_abstract_lef -bloat_occupied_layers $lef_file.partial
  finish $lef_file.partial $lef_file

  # ------------------------------------------------------------
  # Netlist
  # ------------------------------------------------------------

  # Taps, fillers and decaps have supply pins only
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} continue
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} { lappend physical [$master getName] }
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr removed }
  }
  puts "handoff_abstract: $removed physical-only instances left out of the netlist"

  # With its supply ports and connections, for the chip's LVS and power
  # analysis
  write_verilog -include_pwr_gnd -remove_cells $physical $netlist.partial
  finish $netlist.partial $netlist
}

if {[catch {write_views} message]} {
  puts "handoff_abstract: FAIL $message"
  exit 1
}
exit 0
