# SCAN ORDER BY CLOCK LEAF
# Stitched by location before the tree, neighbours on a chain sat on
# different leaves, and hold repair padded those links against the skew and
# the derated clock below their common buffer. Once the tree is built, each
# chain keeps its flops but visits them one leaf at a time.

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The cell pin or input port behind a net, through buffers.
proc scan_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc term_key {term} {
  if {[string match *dbBTerm* $term]} { return [$term getName] }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} { return [inst_centre [$term getInst]] }
  return [list $x $y]
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return [$net getName]
}

# Buffers left driving nothing once their scan load moved are removed, up to
# the first net that still has a load.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      if {$driver eq ""} { odb::dbNet_destroy $net }
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc distance_to {inst point} {
  lassign [inst_centre $inst] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc nearest {insts point} {
  set best ""
  foreach inst $insts {
    if {$best eq "" || [distance_to $inst $point] < [distance_to $best $point]} { set best $inst }
  }
  return $best
}

# A chain must not end on a synchronizer's first stage (avoid_last), nor on
# a flop whose output is a planned net, which the repairs leave alone: one
# such end drove its scan output over 310 um of bare wire.
proc may_end {inst avoid_last} {
  foreach pattern $avoid_last {
    if {[string match $pattern [$inst getName]]} { return 0 }
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net eq "NULL" || ![$net isDoNotTouch]}
}

# Nearest leaf first, then nearest flop within the leaf. The leaf nearest
# the scan output comes last, and its flop nearest the port ends the chain.
proc leaf_order {flops start finish avoid_last} {
  set groups {}
  foreach inst $flops { dict lappend groups [clock_leaf $inst] $inst }
  set last_leaf [clock_leaf [nearest $flops $finish]]
  set last_group [dict get $groups $last_leaf]
  dict unset groups $last_leaf
  set order {}
  set point $start
  while {[dict size $groups] > 0} {
    set members {}
    dict for {leaf group} $groups { lappend members {*}$group }
    set leaf [clock_leaf [nearest $members $point]]
    lappend order {*}[scan_order [dict get $groups $leaf] $point {}]
    dict unset groups $leaf
    set point [inst_centre [lindex $order end]]
  }
  set candidates [lmap inst $last_group { expr {[may_end $inst $avoid_last] ? $inst : [continue]} }]
  if {![llength $candidates]} {
    lappend order {*}[scan_order $last_group $point {}]
    set candidates [lmap inst $order { expr {[may_end $inst $avoid_last] ? $inst : [continue]} }]
    if {![llength $candidates]} { error "scan order: no flop of a chain may end it" }
    set last [nearest $candidates $finish]
    set index [lsearch -exact $order $last]
    return [concat [lreplace $order $index $index] [list $last]]
  }
  set last [nearest $candidates $finish]
  set index [lsearch -exact $last_group $last]
  set rest [lreplace $last_group $index $index]
  if {[llength $rest]} { lappend order {*}[scan_order $rest $point {}] }
  return [concat $order [list $last]]
}

# Finds every chain of the block by its links, from the scan inputs and
# partition scan outputs that start one to the scan output port that ends
# it. Returns a list of {start_term flops end_bterm}.
proc scan_chains {} {
  set block [ord::get_db_block]
  set next {}
  set heads {}
  foreach inst [scan_flops] {
    set source [scan_driver [[$inst findITerm SI] getNet]]
    if {$source eq ""} { error "scan order: [$inst getName] has no scan input" }
    dict set next [term_key $source] $inst
    if {[string match *dbBTerm* $source] || ![string match SDFH* [[[$source getInst] getMaster] getName]]} {
      lappend heads [list $source $inst]
    }
  }
  set ends {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    set source [scan_driver [$bterm getNet]]
    if {$source ne "" && ![string match *dbBTerm* $source]} { dict set ends [term_key $source] $bterm }
  }
  set chains {}
  foreach head $heads {
    lassign $head start inst
    set flops {}
    while 1 {
      lappend flops $inst
      set key "[$inst getName]/QN"
      if {[dict exists $ends $key]} {
        lappend chains [list $start $flops [dict get $ends $key]]
        break
      }
      if {![dict exists $next $key]} { error "scan order: the chain from [term_key $start] stops at [$inst getName]" }
      set inst [dict get $next $key]
    }
  }
  return $chains
}

proc output_net_of {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc scan_restitch {chain avoid_last} {
  lassign $chain start flops end_term
  set order [leaf_order $flops [term_point $start] [term_point $end_term] $avoid_last]
  set old_nets {}
  set net [$start getNet]
  foreach inst $order {
    set input [$inst findITerm SI]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $net
    set net [output_net_of $inst]
  }
  lappend old_nets [$end_term getNet]
  $end_term disconnect
  $end_term connect $net
  foreach old [lsort -unique $old_nets] { remove_unloaded $old }
  set leaves {}
  foreach inst $order { dict set leaves [clock_leaf $inst] 1 }
  puts "scan order: [term_key $start] to [$end_term getName], [llength $order] flops on [dict size $leaves] leaves"
  return $order
}

# LOCKUP LATCHES
# The partition's registers see its insertion delay, which the top knows only
# from the view and derates on its own, so a chain that leaves a partition
# goes through a latch that is open while the clock is low. The latch takes
# the clock of the partition's pin and sits by it, which keeps that clock net
# short and gives the link to the hub half a cycle of hold.
proc insert_lockup {chain master_name} {
  set block [ord::get_db_block]
  lassign $chain start flops
  set partition [$start getInst]
  set first [[lindex $flops 0] findITerm SI]
  set clock_net [[$partition findITerm core_clk] getNet]
  if {$clock_net eq "NULL"} { error "scan lockup: [$partition getName] has no clock" }
  set name "scan_lockup_[$partition getName]_[regsub -all {[^0-9]} [[$start getMTerm] getName] {}]"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect [$start getNet]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output
  set old [$first getNet]
  $first disconnect
  $first connect $output
  remove_unloaded $old
  lassign [[$partition findITerm core_clk] getAvgXY] - x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts "scan lockup: $name between [term_key $start] and [[lindex $flops 0] getName]"
}
