# Buffer trees of the test controls, one branch for each bank and for each part of the column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_center {pin} {
  set box [[$pin getInst] getBBox]
  if {[[[$pin getInst] getMaster] isBlock]} {
    lassign [$pin getAvgXY] found x y
    return [list $x $y]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# BRANCHES
# A bank's branch covers its half of the spine and half of each channel beside it; the column has a south, a
# crossing and a north branch. Each load joins the branch whose box lies nearest, and fenced loads the branch
# of their fence.
proc test_branches {geometry dbu} {
  lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
  lassign [dict get $geometry spine] spine_low spine_high
  lassign [dict get $geometry column] column_low column_high
  set middle [expr {($spine_low + $spine_high) / 2}]
  set branches {}
  foreach row {south north} {
    set banks [dict get $geometry $row]
    set y0 [expr {$row eq "south" ? $die_y0 : $middle}]
    set y1 [expr {$row eq "south" ? $middle : $die_y1}]
    foreach bank $banks {
      lassign $bank name x0 - x1
      dict set branches $name [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
  }
  dict set branches column_south [lmap value [list $column_low $die_y0 $column_high $spine_low] { expr {round($value * $dbu)} }]
  dict set branches column_crossing [lmap value [list $column_low $spine_low $column_high $spine_high] { expr {round($value * $dbu)} }]
  dict set branches column_north [lmap value [list $column_low $spine_high $column_high $die_y1] { expr {round($value * $dbu)} }]
  return $branches
}

proc nearest_branch {branches x y} {
  set best ""
  dict for {name box} $branches {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# GROUPS
# Loads {x y pin} are halved across the longer side of their box until a group has at most fanout loads
# within span (in database units) each way.
proc split_loads {loads fanout span} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $fanout && max($width, $height) <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 $half-1] $fanout $span] [split_loads [lrange $sorted $half end] $fanout $span]
}

# One buffer for each group, at the group's centre; returns the new buffers as loads of the level above.
proc drive_groups {groups cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set drivers {}
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set index [incr ::test_tree_count]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer getFirstOutput] connect $net
    foreach load $group {
      [lindex $load 2] connect $net
    }
    # A buffer whose loads all lie in one fence joins it, since legalizing would push it out.
    set groups [lsort -unique [lmap load $group { [[lindex $load 2] getInst] getGroup }]]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $buffer
    }
    lappend ::test_tree_cells $buffer $net
    lappend drivers [list $x $y [$buffer findITerm A]]
  }
  return $drivers
}

# Levels of buffers over the loads until one drives them all, the first level with a fanout, span and cell of
# its own. Where the span keeps every load apart, a level groups by count alone.
proc build_levels {loads fanout span cell prefix} {
  set loads [drive_groups [split_loads $loads $fanout $span] $cell $prefix]
  set levels 1
  while {[llength $loads] > 1} {
    set groups [split_loads $loads $::TEST_TRUNK_FANOUT $::test_trunk_span]
    if {[llength $groups] == [llength $loads]} {
      set groups [split_loads $loads $::TEST_TRUNK_FANOUT 1e18]
    }
    set loads [drive_groups $groups $::TEST_TRUNK_CELL $prefix]
    incr levels
  }
  return [list [lindex $loads 0] $levels]
}

# TREES
set test_leaf_span [expr {$TEST_LEAF_SPAN * $dbu}]
set test_trunk_span [expr {$TEST_TRUNK_SPAN * $dbu}]
set geometry [top_geometry]
set branches [test_branches $geometry $dbu]
set die_x [expr {round([lindex [dict get $geometry die] 2] * $dbu)}]
set die_y [expr {round([lindex [dict get $geometry die] 3] * $dbu)}]
set edge [expr {2 * $dbu}]
set ::test_tree_count 0
set ::test_tree_cells {}
foreach port_name $TEST_PORTS {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  lassign [test_loads $port_net] loads buffers
  foreach pin $loads {
    $pin disconnect
  }
  foreach inst $buffers {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach pin [$port_net getITerms] {
    $pin disconnect
  }

  set by_branch {}
  foreach pin $loads {
    lassign [pin_center $pin] x y
    set branch [nearest_branch $branches $x $y]
    set fence [[$pin getInst] getGroup]
    if {$fence ne "NULL"} {
      set branch [$fence getName]
    }
    dict lappend by_branch $branch [list $x $y $pin]
  }
  set tops {}
  set counts {}
  set first $::test_tree_count
  dict for {branch members} $by_branch {
    lassign [build_levels $members $TEST_LEAF_FANOUT $test_leaf_span $TEST_LEAF_CELL ${port_name}_$branch] top levels
    lappend tops $top
    lappend counts "$branch [llength $members] in $levels levels"
  }
  lassign [build_levels $tops $TEST_TRUNK_FANOUT $test_trunk_span $TEST_TRUNK_CELL ${port_name}_trunk] top levels

  # The root buffer stands just inside the die at the port, so that the port drives one short wire. Repeaters
  # on the way to the trunk's top keep each wire within the trunk's span: the trunk's top, in the middle of the
  # die, reached 410 ps of slew at SS on extracted wires when the root drove it alone.
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $edge), $die_x - $edge)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $edge), $die_y - $edge)}]
  lassign $top top_x top_y
  set steps [expr {int(ceil((abs($top_x - $x) + abs($top_y - $y)) / $test_trunk_span))}]
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set along [expr {double($step) / $steps}]
    set top [lindex [drive_groups [list [list [list [expr {round($x + ($top_x - $x) * $along)}] \
      [expr {round($y + ($top_y - $y) * $along)}] [lindex $top 2]]]] $TEST_TRUNK_CELL ${port_name}_repeater] 0]
  }
  set root [lindex [drive_groups [list [list [list $x $y [lindex $top 2]]]] $TEST_TRUNK_CELL ${port_name}_root] 0]
  [lindex $root 2] connect $port_net
  lappend ::test_tree_cells $port_net
  puts "test: $port_name drives [llength $loads] loads through [expr {$::test_tree_count - $first}] buffers,\
    [llength $buffers] earlier buffers removed; [join $counts {, }]"
}

# Repair leaves the trees as they stand.
foreach object $::test_tree_cells {
  $object setDoNotTouch 1
}
