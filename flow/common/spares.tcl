# SPARE CELLS
# Groups of unused gates and scan flops for metal-only changes after masks.
# The group contents come from the level's own cell counts, the group
# positions from the rows, the blocks and the named registers of the
# placed database. Every gate input and flop data input gets a tie cell of
# its own, so that one input can be cut and rewired in metal alone.

proc spare_function {master_name} {
  if {![regexp {^([A-Z]+[0-9]*)x} $master_name -> function]} { return "" }
  return $function
}

proc spare_inputs {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend inputs [$mterm getName] }
  }
  return $inputs
}

# Each AND term of an AND-OR gate, and each OR term of an OR-AND gate, has
# one input at its controlling level and the rest at the other, so every
# group holds ties of both levels for a later rewire.
proc spare_tie_level {function pin first} {
  if {[regexp {^(AND|NAND|AO|AOI)} $function]} { return [expr {$first ? "LO" : "HI"}] }
  if {[regexp {^(OR|NOR|OA|OAI)} $function]} { return [expr {$first ? "HI" : "LO"}] }
  return LO
}

# OWN LOGIC COUNTS
# From the level's synthesis report. Flops, clock gates, adders, buffers
# and ties are left out of the choice: the first come as spare scan flops,
# and the others are no logic to rewire.
proc spare_logic_counts {report} {
  set functions {}
  set masters {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*([0-9]+)\s+[0-9.]+\s+(\S+_ASAP7_75t_(R|L|SL))\s*$} $line -> count name]} continue
    set function [spare_function $name]
    if {$function eq "" || [regexp {^(DFF|SDF|ASYNC|BUF|HB[0-9]|TIE|FA|HA|MAJ|ICG|DLL|DHL)} $function]} continue
    dict incr functions $function $count
    dict incr masters $name $count
  }
  close $stream
  if {![dict size $functions]} { error "spares: no gate counts in $report" }
  return [list $functions $masters]
}

proc spare_flop_master {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && ![string match spare_* [$inst getName]]} { dict incr flops $name }
  }
  return [spare_most_used $flops]
}

proc spare_most_used {counts} {
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best] || ($count == [dict get $counts $best] && $name < $best)} { set best $name }
  }
  return $best
}

# The most used functions, in their most used drive and flavour, until the
# group has min_inputs inputs, with two inverters for complements. Returns
# the set and each function's master.
proc spare_basic_set {report min_inputs} {
  lassign [spare_logic_counts $report] functions masters
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $functions]
  set set {}
  set chosen {}
  set inputs 0
  foreach {function count} $ranked {
    set candidates {}
    dict for {name number} $masters { if {[spare_function $name] eq $function} { dict set candidates $name $number } }
    set master_name [spare_most_used $candidates]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    dict set chosen $function $master_name
    set copies [expr {$function eq "INV" ? 2 : 1}]
    for {set copy 0} {$copy < $copies} {incr copy} {
      lappend set $master_name
      incr inputs [llength [spare_inputs $master]]
    }
    puts "spares: $function used $count times in synthesis, spare master $master_name"
    if {$inputs >= $min_inputs} break
  }
  return [list $set $chosen $inputs]
}

# GEOMETRY
proc spare_box_um {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "spares: no instance $inst_name" }
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

# Row centre lines inside the boxes, less the blocks and macros, sampled
# every step um.
proc spare_row_points {boxes step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + $step}]} {
      set inside 0
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
      }
      foreach area $blocked {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 0 }
      }
      if {$inside} { lappend points [list $x $y] }
    }
  }
  return $points
}

proc spare_nearest_point {points x y} {
  set best ""
  set best_distance 0
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc spare_worst {points centres} {
  set worst 0
  foreach point $points {
    lassign $point x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} { set worst $nearest }
  }
  return $worst
}

proc spare_lattice {box rows columns stagger} {
  lassign $box x0 y0 x1 y1
  set pitch_x [expr {($x1 - $x0) / double($columns)}]
  set pitch_y [expr {($y1 - $y0) / double($rows)}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    set shift [expr {$stagger && $row % 2 ? 0.0 : 0.5}]
    set count [expr {$stagger && $row % 2 ? $columns + 1 : $columns}]
    for {set column 0} {$column < $count} {incr column} {
      set x [expr {min($x1, max($x0, $x0 + ($column + $shift) * $pitch_x))}]
      lappend centres [list $x [expr {$y0 + ($row + 0.5) * $pitch_y}]]
    }
  }
  return $centres
}

# The fewest groups on a plain or staggered lattice over a box that leave
# no row point of the box beyond reach.
proc spare_grid {box points reach} {
  lassign $box x0 y0 x1 y1
  set inside [lmap point $points {
    lassign $point x y
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 ? $point : [continue]}
  }]
  set best ""
  for {set rows 1} {$rows <= 8} {incr rows} {
    foreach stagger {0 1} {
      for {set columns 1} {$columns <= 24} {incr columns} {
        set centres [spare_lattice $box $rows $columns $stagger]
        if {$best ne "" && [llength $centres] >= [llength $best]} break
        if {[spare_worst $inside $centres] <= $reach} {
          set best $centres
          break
        }
      }
    }
  }
  if {$best eq ""} { error "spares: no lattice covers [join $box { }]" }
  return $best
}

# The mean place of the registers or macros that match a pattern, or with
# "loads:" before it, of the cells that their outputs drive.
proc spare_centroid {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads [regsub {^loads:} $pattern {} pattern]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$inst getName]] || !([$master isSequential] || [$master isBlock])} continue
    if {!$loads} { lappend cells $inst; continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend cells [$load getInst] }
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength $cells]
  if {!$count} { error "spares: nothing matches $pattern" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# INSERTION
proc spare_tie {name pin level x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster TIE${level}x1_ASAP7_75t_R]
  set tie [odb::dbInst_create $block $master ${name}_tie_$pin]
  set net [odb::dbNet_create $block ${name}_$pin]
  [$tie findITerm [expr {$level eq "HI" ? "H" : "L"}]] connect $net
  [[$block findInst $name] findITerm $pin] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}

# A spare flop goes into its domain's chain just ahead of the nearest flop
# of that domain, so the chain keeps its ends and its count.
proc spare_chain_insert {flop chain_flops} {
  set block [ord::get_db_block]
  lassign [inst_centre $flop] x y
  set best ""
  set best_distance 0
  foreach inst $chain_flops {
    lassign [inst_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no chain flop for [$flop getName]" }
  set input [$best findITerm SI]
  set net [$input getNet]
  if {$net eq "NULL"} { error "spares: [$best getName] is on no chain" }
  $input disconnect
  [$flop findITerm SI] connect $net
  set output [odb::dbNet_create $block [$flop getName]_QN]
  [$flop findITerm QN] connect $output
  $input connect $output
}

# Cells of a group sit on a grid of about 1 um around its centre, each tie
# on its gate, and legalization then finds them free sites nearby.
proc spare_group {level group centre masters flop_master flop_count clock_net chain_flops} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set enable_net [[$block findBTerm scan_en] getNet]
  set cells [concat $masters [lrepeat $flop_count $flop_master]]
  set side [expr {int(ceil(sqrt([llength $cells])))}]
  lassign $centre cx cy
  set index 0
  foreach master_name $cells {
    set name spare_${level}_${group}_$index
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {round(($cx + 1.0 * ($index % $side - ($side - 1) / 2.0)) * $dbu)}]
    set y [expr {round(($cy + 1.08 * ($index / $side - ($side - 1) / 2.0)) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[string match SDFH* $master_name]} {
      spare_tie $name D LO $x $y
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm CLK] connect $clock_net
      spare_chain_insert $inst $chain_flops
    } else {
      set function [spare_function $master_name]
      set last_letter ""
      foreach pin [spare_inputs $master] {
        set letter [string index $pin 0]
        spare_tie $name $pin [spare_tie_level $function $pin [expr {$letter ne $last_letter}]] $x $y
        set last_letter $letter
      }
      $inst setDoNotTouch 1
    }
    incr index
  }
  puts [format "spares: group %s at %.1f %.1f, %d gates, %d flops" $group $cx $cy [llength $masters] $flop_count]
}

# Of the row points within reach of an uncovered point, the one that brings
# the most uncovered points within reach.
proc spare_best_cover {points centres target reach} {
  set uncovered {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $reach} { set covered 1; break }
    }
    if {!$covered} { lappend uncovered $point }
  }
  set best $target
  set best_count 0
  foreach candidate $points {
    lassign $candidate cx cy
    if {hypot($cx - [lindex $target 0], $cy - [lindex $target 1]) > $reach} continue
    if {round($cx) % 2 != 0} continue
    set count 0
    foreach point $uncovered {
      if {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) <= $reach} { incr count }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  return $best
}

# GROUPS OF A LEVEL
# sites: {group pattern gates clock flops} for groups at named logic, whose
# gates are a number of basic sets or a list of functions and counts taken
# from the basic set's masters. Coverage groups hold one basic set and two
# flops on the level's main clock. extras join every group.
proc insert_spares {level report boxes sites extras reach min_inputs main_clock} {
  set block [ord::get_db_block]
  lassign [spare_basic_set $report $min_inputs] basic chosen inputs
  set flop_master [spare_flop_master]
  puts "spares: basic set [join $basic { }] ($inputs inputs), flops $flop_master"

  # Chains by domain, from the flops already on them
  set domain_flops {}
  set others {}
  foreach clock [lsort -unique [concat $main_clock [lmap site $sites { lindex $site 3 }]]] {
    if {$clock eq $main_clock} continue
    foreach register [all_registers -clock $clock -cells] { dict set others [get_full_name $register] $clock }
  }
  foreach inst [scan_flops] {
    set name [string map {\\ {}} [$inst getName]]
    set clock [expr {[dict exists $others $name] ? [dict get $others $name] : $main_clock}]
    dict lappend domain_flops $clock $inst
  }

  set plan_reach [expr {0.92 * $reach}]
  set points [spare_row_points $boxes 2.0]
  if {![llength $points]} { error "spares: no row inside the spare boxes" }
  # Site groups stand at their logic, inside the boxes or not
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
  set all_points [spare_row_points [list $core_box] 2.0]
  set groups {}
  foreach site $sites {
    lassign $site group pattern gates clock flops
    lassign [spare_centroid $pattern] x y registers
    puts [format "spares: site %s at %d cells of %s, %.1f %.1f" $group $registers $pattern $x $y]
    set masters {}
    if {[string is integer -strict $gates]} {
      for {set copy 0} {$copy < $gates} {incr copy} { lappend masters {*}$basic }
    } else {
      foreach {function count} $gates {
        if {![dict exists $chosen $function]} { error "spares: site $group asks for $function, which the basic set lacks" }
        lappend masters {*}[lrepeat $count [dict get $chosen $function]]
      }
    }
    lappend groups [list $group [spare_nearest_point $all_points $x $y] [concat $masters $extras] $clock $flops]
  }
  set index 0
  foreach box $boxes {
    foreach centre [spare_grid $box $points $plan_reach] {
      lassign $centre x y
      lappend groups [list [format c%02d $index] [spare_nearest_point $points $x $y] [concat $basic $extras] $main_clock 2]
      incr index
    }
  }

  # Rows still out of reach get a group near their farthest point
  while 1 {
    set centres [lmap group $groups { lindex $group 1 }]
    set worst 0
    set worst_point ""
    foreach point $points {
      lassign $point x y
      set nearest ""
      foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point $point
      }
    }
    if {$worst <= $plan_reach} break
    lappend groups [list [format c%02d $index] [spare_best_cover $points $centres $worst_point $plan_reach] \
      [concat $basic $extras] $main_clock 2]
    incr index
  }

  # Coverage groups that the others make redundant go, last first
  foreach group [lreverse $groups] {
    if {![string match {c[0-9]*} [lindex $group 0]]} continue
    set rest [lsearch -all -inline -not -exact $groups $group]
    if {[spare_worst $points [lmap other $rest { lindex $other 1 }]] <= $plan_reach} { set groups $rest }
  }
  set worst [spare_worst $points [lmap group $groups { lindex $group 1 }]]
  set index 0
  set groups [lmap group $groups {
    if {[string match {c[0-9]*} [lindex $group 0]]} { set group [lreplace $group 0 0 [format c%02d $index]]; incr index }
    set group
  }]

  puts [format "spares: %d groups, farthest row point %.1f um from a group centre as planned" [llength $groups] $worst]

  foreach group $groups {
    lassign $group name centre masters clock flops
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} { error "spares: no net on clock $clock" }
    spare_group $level $name $centre $masters $flop_master $flops $clock_net [dict get $domain_flops $clock]
  }
  return $groups
}
