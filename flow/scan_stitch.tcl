# ==============================================================
# scan_stitch.tcl  Scan chains by clock branch and placement
# ==============================================================

# Chains stay within one clock branch where the scan ports allow, hold
# at most 350 flip-flops and are ordered along horizontal stripes of the
# placement, alternating direction. SDFH has only QN, so every chain
# inverts.
set chain_limit  350
set stripe       10.8

set block [ord::get_db_block]

proc iterm_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# --------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 941 "prach_top has no scan_in ports"
}

# --------------------------------------------------------------
# Flip-flops by clock branch
# --------------------------------------------------------------

# A branch is a clock with one of its root gates, or the clock itself
# where no gate stands in front. Shift paths between branches would
# carry the skew between the gated subtrees into hold, so a chain stays
# within one branch. The free core branch comes first and the fabric
# clock last, so that the fabric's chain ends on the highest scan port,
# which the constraints time on hclk.
set domain_of {}
foreach clock_name {clk hclk} {
  set clock [get_clocks $clock_name]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock_name} {
      utl::error FLW 942 "$name is clocked by both [dict get $domain_of $name] and $clock_name"
    }
    dict set domain_of $name $clock_name
  }
}

proc clock_branch {inst clock_name} {
  set net [iterm_net $inst CLK]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return "$clock_name/[$driver getName]"
    }
  }
  return $clock_name
}

set gate_branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_branches "clk/[$inst getName]"
  }
}
set branch_of {}
set flops [dict create clk {}]
foreach branch [lsort $gate_branches] {
  dict set flops $branch {}
}
dict set flops hclk {}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    utl::error FLW 943 "Scan flip-flop $name has no clock"
  }
  set branch [clock_branch $inst [dict get $domain_of $name]]
  dict set branch_of $name $branch
  if {![dict exists $flops $branch]} {
    utl::error FLW 952 "Scan flip-flop $name is on an unknown clock branch $branch"
  }
  dict lappend flops $branch $inst
}
dict for {branch members} $flops {
  if {![llength $members]} {
    dict unset flops $branch
  }
}

# --------------------------------------------------------------
# Synchronizer stages
# --------------------------------------------------------------

# Synchronizers exist only inside the wrappers sync_2ff and reset_sync,
# whose first stage is the flip-flop named meta. A first stage is
# stitched straight into the flip-flop that it feeds, its second stage,
# so its output feeds that flip-flop and nothing else, and no chain
# ends on it.
proc fed_flops {inst} {
  set found {}
  set nets [list [iterm_net $inst QN]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [$sink getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$sink getName] $sink }
          continue
        }
        if {[$master isBlock]} continue
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal]} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

set units {}
dict for {domain members} $flops {
  set paired {}
  set domain_units {}
  set first_count 0
  foreach first $members {
    if {![regexp {(^|\.)meta($|\$)} [$first getName]]} continue
    set followers [fed_flops $first]
    if {[llength $followers] != 1} {
      utl::error FLW 944 "Synchronizer stage [$first getName] feeds [llength $followers] flip-flops, not one"
    }
    set second [lindex $followers 0]
    if {[lsearch -exact $members $second] < 0} {
      utl::error FLW 953 "Synchronizer stages [$first getName] and [$second getName] are on different clock branches"
    }
    lappend domain_units [list $first $second]
    dict set paired [$first getName] 1
    dict set paired [$second getName] 1
    incr first_count
  }
  foreach inst $members {
    if {![dict exists $paired [$inst getName]]} {
      lappend domain_units [list $inst]
    }
  }
  dict set units $domain $domain_units
  utl::info FLW 945 "Branch $domain: [llength $members] scan flip-flops, $first_count synchronizer first stages"
}

# --------------------------------------------------------------
# Chains per domain
# --------------------------------------------------------------

# Every domain gets the chains its flip-flops need at the limit, and
# the rest go to the domains in proportion to their flip-flops.
set total 0
set needed {}
dict for {domain members} $flops {
  set count [llength $members]
  incr total $count
  dict set needed $domain [expr {int(ceil($count / double($chain_limit)))}]
}
set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $needed]]}]

# Where each branch's last part-filled chain leaves too few ports, two
# branches of one clock share chains, the pair that saves a chain with
# the fewest flip-flops first. Each keeps its own order, so a chain
# crosses between them at one hop, whose hold the flow repairs with
# scan_en free like every other shift path.
set members_of {}
dict for {domain members} $flops { dict set members_of $domain [list $domain] }
while {$spare < 0} {
  set best {}
  set best_size 0
  set names [dict keys $flops]
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} continue
      if {[lindex [split $first /] 0] ne [lindex [split $second /] 0]} continue
      set size [expr {[llength [dict get $flops $first]] + [llength [dict get $flops $second]]}]
      set saving [expr {[dict get $needed $first] + [dict get $needed $second] - int(ceil($size / double($chain_limit)))}]
      if {$saving > 0 && ($best eq {} || $size < $best_size)} {
        set best [list $first $second]
        set best_size $size
      }
    }
  }
  if {$best eq {}} break
  lassign $best first second
  set pool "$first+$second"
  set merged {}
  set merged_units {}
  set merged_needed {}
  set merged_members {}
  dict for {domain members} $flops {
    if {$domain eq $second} continue
    if {$domain eq $first} {
      dict set merged $pool [concat $members [dict get $flops $second]]
      dict set merged_units $pool [concat [dict get $units $first] [dict get $units $second]]
      dict set merged_needed $pool [expr {int(ceil($best_size / double($chain_limit)))}]
      dict set merged_members $pool [concat [dict get $members_of $first] [dict get $members_of $second]]
    } else {
      dict set merged $domain $members
      dict set merged_units $domain [dict get $units $domain]
      dict set merged_needed $domain [dict get $needed $domain]
      dict set merged_members $domain [dict get $members_of $domain]
    }
  }
  set flops $merged
  set units $merged_units
  set needed $merged_needed
  set members_of $merged_members
  set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $needed]]}]
  utl::info FLW 954 "Branches [join [dict get $members_of $pool] { and }] share [dict get $needed $pool] chains"
}
if {$spare < 0} {
  utl::error FLW 946 "$total flip-flops need [expr {$chain_count - $spare}] chains of $chain_limit, the block has $chain_count"
}
set allotted $needed
set remaining $spare
while {$remaining > 0} {
  set best {}
  set best_length 0
  dict for {domain count} $allotted {
    set length [expr {[llength [dict get $flops $domain]] / double($count)}]
    if {$length > $best_length} {
      set best $domain
      set best_length $length
    }
  }
  dict incr allotted $best
  incr remaining -1
}

# --------------------------------------------------------------
# Order and cut
# --------------------------------------------------------------

proc unit_key {unit stripe} {
  lassign [[lindex $unit 0] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set row [expr {int([ord::dbu_to_microns $y] / $stripe)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set chains {}
set chain_domain {}
dict for {domain domain_units} $units {
  set ordered {}
  foreach branch [dict get $members_of $domain] {
    set keyed {}
    foreach unit $domain_units {
      if {[dict get $branch_of [[lindex $unit 0] getName]] ne $branch} continue
      lappend keyed [list {*}[unit_key $unit $stripe] $unit]
    }
    lappend ordered {*}[lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
  }

  set count [dict get $allotted $domain]
  set size [llength [dict get $flops $domain]]
  set filled 0
  set chain {}
  set made 0
  foreach unit $ordered {
    set target [expr {int(ceil(($size - $filled + [llength $chain]) / double($count - $made)))}]
    if {[llength $chain] > 0 && [llength $chain] + [llength $unit] > $target} {
      lappend chains $chain
      lappend chain_domain $domain
      incr made
      set chain {}
    }
    lappend chain {*}$unit
    incr filled [llength $unit]
  }
  if {[llength $chain]} {
    lappend chains $chain
    lappend chain_domain $domain
  }
}

# --------------------------------------------------------------
# Stitch
# --------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne {} && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dead_net $input }
  }
}

if {[llength $chains] > $chain_count} {
  utl::error FLW 950 "[llength $chains] chains formed for $chain_count scan ports"
}

set index 0
foreach chain $chains domain $chain_domain {
  if {[llength $chain] > $chain_limit} {
    utl::error FLW 947 "Chain $index holds [llength $chain] flip-flops"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The RTL ties the scan outputs low. The tie or buffer that drove
  # this one goes once it drives nothing else.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_net $old_net

  utl::info FLW 948 "Chain $index: branch $domain, [llength $chain] flip-flops"
  incr index
}

if {$index != $chain_count || [lindex $chain_domain end] ne "hclk"} {
  utl::error FLW 951 "The last of $chain_count scan ports must carry the hclk chain"
}

# Unused scan ports stay tied
if {$index < $chain_count} {
  utl::warn FLW 949 "[expr {$chain_count - $index}] scan ports are not used"
}
