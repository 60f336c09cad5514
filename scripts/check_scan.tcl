# ==============================================================
# check_scan.tcl  Expected scan chains traced in the database
# ==============================================================

# make check-scan passes the database (SCAN_ODB) and the chain file to
# write (SCAN_CHAINS). The file holds one hex word a chain for the
# shift bench, the length times two plus the inversion of the stream.

# Hold repair can string a dozen buffers on a scan input (ten on
# scan_in[46] in run 8), so the trace follows up to 32 between stages.
set chain_limit 350
set max_depth   32

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Sinks reached from a net through buffers and inverters: the SI pins
# of scan flip-flops and the scan output ports, each with the number of
# inverters on the way. Repair may have put buffers or inverters on a
# shift path, and a flip-flop's QN also feeds its own logic.
proc scan_sinks {net} {
  set found {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth <= $::max_depth && [llength $front]} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
          }
          continue
        }
        if {![regexp {^(BUF|HB|INV)} $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend next [list $output [expr {$inversions + [string match INV* $master]}]]
      }
    }
    set front $next
  }
  return $found
}

proc run_trace {} {
  upvar #0 chain_limit chain_limit
  set odb_file [required SCAN_ODB]
  set chain_file [required SCAN_CHAINS]
  if {![file readable $odb_file]} { error "cannot read $odb_file" }

  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$odb_file holds no design" }

  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  if {![dict size $scan_flops]} { error "no scan flip-flop in $odb_file" }

  # ------------------------------------------------------------
  # Chains from scan_in to scan_out
  # ------------------------------------------------------------

  set words {}
  set faults {}
  set total 0
  set longest 0
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set inversions 0
    set end {}
    while {$net ne "NULL" && $length <= $chain_limit + 1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set end "[llength $sinks] sinks after $length flip-flops"
        break
      }
      lassign [lindex $sinks 0] kind target count
      incr inversions $count
      if {$kind eq "port"} {
        set end $target
        break
      }
      set name [$target getName]
      if {[dict get $scan_flops $name]} {
        set end "a loop at $name"
        break
      }
      dict set scan_flops $name 1
      incr length
      incr inversions
      set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend faults "chain $index ends at {$end}"
    }
    if {$length > $chain_limit} {
      lappend faults "chain $index holds $length flip-flops"
    }
    if {$length == 0} {
      lappend faults "chain $index holds no flip-flop"
    }
    puts [format "chain %2d  %3d flip-flops  %s" $index $length [expr {$inversions % 2 ? "inverting" : "in phase"}]]
    lappend words [format "%04x" [expr {2 * $length + $inversions % 2}]]
    incr total $length
    set longest [expr {max($longest, $length)}]
  }
  if {![llength $words]} { error "the design has no scan_in ports" }

  set loose [llength [lmap {name used} $scan_flops {expr {$used ? [continue] : $name}}]]
  if {$loose} {
    lappend faults "$loose scan flip-flops in no chain"
  }

  puts [format "%d chains, %d of %d scan flip-flops, longest %d (limit %d)" \
    [llength $words] $total [dict size $scan_flops] $longest $chain_limit]
  if {[llength $faults]} {
    error [join [lrange $faults 0 9] "; "]
  }

  file mkdir [file dirname $chain_file]
  set stream [open $chain_file w]
  puts $stream [join $words "\n"]
  close $stream
}

if {[catch {run_trace} message]} {
  puts "check_scan: FAIL $message"
  exit 1
}
exit 0
