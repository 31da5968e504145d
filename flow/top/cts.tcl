set previous 5_place
source flow/top/load.tcl
source flow/top/figures.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reports $::env(TOP_REPORTS)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# CLOCK TREES
# One tree for clk, from its pin at the foot of the column, and one for ring_clk. The banks' clock pins are
# sinks whose views carry their own insertion delay, so the tree reaches them that much earlier than the
# top's registers. Each bank's gate was placed beside its clock pin, so the branch behind it is short.
# Bounds of skew and leaf slew, in the form the router takes, come from the tool settings.
clock_tree_synthesis {*}[subst $::env(CTS_TOOL_ARGS)] -root_buf $::env(CTS_ROOT_BUFFER)
report_cts -out_file $reports/6_cts_tree.rpt

# ROOT AT THE PIN
# The tree builder puts each root buffer at the middle of its first loads, over 100 um from the clock pin,
# and the port's own weak driver then takes that wire. The root buffer, a strong one, moves into the row at
# the pin instead, and is locked there once legal, since repair moved it back. It is common to every sink, so
# skew stays as it is.
set roots {}
foreach clock_port {clk ring_clk} {
  set port [$block findBTerm $clock_port]
  set loads [lmap pin [[$port getNet] getITerms] { expr {[$pin isInputSignal] ? [$pin getInst] : [continue]} }]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    puts "clock: $clock_port drives [llength $loads] loads, no single root buffer to move"
    continue
  }
  set root [lindex $loads 0]
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  lassign [$root getLocation] old_x old_y
  $root setLocation [expr {$pin_x - [[$root getMaster] getWidth] / 2}] [[$nearest getBBox] yMin]
  $root setOrient [$nearest getOrient]
  lappend roots $root
  # At the foot of the column the pin lies in the probe registers' fence, which the root joins to stay there.
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $pin_x && $pin_x <= [$box xMax] && [$box yMin] <= $pin_y && $pin_y <= [$box yMax]} {
        $group addInst $root
      }
    }
  }
  puts [format "clock: root buffer %s (%s) of %s moved from (%.1f, %.1f) to its pin at (%.1f, %.1f) um" [$root getName] \
    [[$root getMaster] getName] $clock_port [expr {$old_x / $dbu}] [expr {$old_y / $dbu}] [expr {$pin_x / $dbu}] \
    [expr {$pin_y / $dbu}]]
}

# FENCED LEAVES
# A clock buffer joins no fence, so the leaves of the fenced probe registers stood outside the column's foot
# and their long wires reached 67 ps at the typical corner. Each buffer that drives fenced registers joins
# their fence, and the detailed placement below brings it in.
set fenced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set group NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[[$pin getInst] getGroup] ne "NULL"} {
      set group [[$pin getInst] getGroup]
    }
  }
  if {$driver ne "" && $group ne "NULL" && [$driver getGroup] eq "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    $group addInst $driver
    incr fenced
  }
}
detailed_placement
puts "clock: $fenced clock buffers join the fence of the registers they drive"
foreach root $roots {
  $root setPlacementStatus LOCKED
}

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree, so neighbours often hung on different branches, and their
# shift paths took most of the ECO's delay cells.
set ::clock_tree_built 1
source flow/top/scan_order.tcl

# PORT BUFFERS
# Every port that switches meets buffers alone; ports that placement left on logic get a buffer of their own.
puts "ports: [buffer_bare_ports] ports met logic and got a buffer"

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 6_cts_tree
foreach corner {slow fast} {
  hold_misses 6_cts_tree $corner
}

# TIMING REPAIR
# Setup at the slow corner and hold at both, in one session. Hold is mended with the delay cells, which are
# barred in every other step: the setup repair took 1,500 of them as buffers, and some drove long wires past
# their slew limit with no stronger cell of their kind (runs top-31 and top-33). Slew is repaired with a margin,
# and long wires are buffered whatever their estimate, since no later stage repairs slew: a scan input estimated
# at 202 ps over 190 um reached 406 ps on extracted wires, and with wires up to 150 um a BUFx3 over 155 um still
# gave 336 ps.
source flow/top/port_delay.tcl
puts "ports: [pad_inputs $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $INPUT_DELAY_CELLS $INPUT_DELAY_ROUNDS $INPUT_DELAY_SKIP] delay cells behind input pins"
foreach corner {slow fast} {
  hold_misses 6_cts_inputs $corner
}
repair_design -slew_margin $REPAIR_SLEW_MARGIN -max_wire_length $REPAIR_MAX_WIRE
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 6_cts
save_stage 6_cts
