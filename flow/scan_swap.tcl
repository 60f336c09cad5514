# ==============================================================
# scan_swap.tcl  Replace every flip-flop by its scan twin
# ==============================================================

# Runs after synthesis, before the floorplan. The kit's only
# rising-edge scan flip-flop without a reset is SDFH, which has just an
# inverted output, like DFFHQN. Each DFFHQN becomes the SDFH of its
# drive and flavour under the same name, with SE on scan_en. SI stays
# open until the chains are stitched after global placement. The
# constraints name clocks and ports only, so no exception refers to a
# replaced instance.
set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 931 "prach_top has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# --------------------------------------------------------------
# Swap
# --------------------------------------------------------------

set swapped {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net

  dict incr swapped "$master_name -> [$scan_master getName]"
}

# Any other register (a negative edge, an asynchronous reset, a latch)
# would be left out of the chains.
if {[llength $refused]} {
  utl::error FLW 932 "No scan twin for [llength $refused] registers: [lrange $refused 0 9]"
}

dict for {swap count} $swapped {
  utl::info FLW 933 "Scan swap $swap: $count"
}
