set previous 4_pins
source flow/top/load.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# REGIONS
# The probe input and output registers stay at the foot of the column, next to the core's pins, and the response
# register at the crossing of the spine and the column, where the two response chains meet.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [top_geometry]
lassign [dict get $geometry spine] spine_low spine_high
lassign [dict get $geometry column] column_low column_high
proc fence {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "place: $count registers fenced in $name"
}
set column_x [list [expr {round($column_low * $dbu)}] [expr {round($column_high * $dbu)}]]
fence $block column_foot [list [lindex $column_x 0] 0 [lindex $column_x 1] [expr {round($spine_low * $dbu)}]] $FOOT_REGISTERS
fence $block spine_crossing [list [lindex $column_x 0] [expr {round($spine_low * $dbu)}] [lindex $column_x 1] [expr {round($spine_high * $dbu)}]] $CROSSING_REGISTERS

# BANK CLOCK GATES
# Each bank's gate stands in the first row beside the bank's clock pin and stays there, so that the branch
# from the gate to the bank is a short stub and the tree balances the gate with the top's registers.
foreach bank [concat [dict get $geometry south] [dict get $geometry north]] {
  set bank_inst [$block findInst [lindex $bank 0]]
  set clock_pin [$bank_inst findITerm clk]
  set gate ""
  foreach pin [[$clock_pin getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      set gate [$pin getInst]
    }
  }
  if {$gate eq ""} {
    error "place: no clock gate drives [lindex $bank 0]/clk"
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} continue
    set distance [expr {min(abs([$box yMin] - $pin_y), abs([$box yMax] - $pin_y))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$gate getMaster] getWidth]
  set x [expr {[$box xMin] + round(($pin_x - $width / 2 - [$box xMin]) / double($site)) * $site}]
  # Step east past taps that the row holds there.
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst ne $gate && [$inst isPlaced] && [$other yMin] == [$box yMin] && [$other xMin] < $x + $width && [$other xMax] > $x} {
      set x [expr {[$box xMin] + int(ceil(([$other xMax] - [$box xMin]) / double($site))) * $site}]
    }
  }
  $gate setOrient [$best getOrient]
  $gate setLocation $x [$box yMin]
  $gate setPlacementStatus LOCKED
  puts [format "place: %s at (%.3f, %.3f), beside %s/clk" [$gate getName] [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [lindex $bank 0]]
}

# PORT BUFFERS
# Each port that switches gets a buffer of its own before placement, so that the placer puts it at the pin and
# repairs drive the long wires into the spine from it, not from the port.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER_CELL

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# SCAN CHAINS
source flow/top/scan_stitch.tcl
global_placement -incremental -timing_driven -density $PLACE_DENSITY

# TEST CONTROLS
# test_mode and scan_en reach every clock gate and scan flop. Their trees are built here from the placed loads
# and kept from repair, which never sees test_mode under its case analysis.
source flow/top/figures.tcl
source flow/top/test_tree.tcl

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $REPAIR_SLEW_MARGIN -max_wire_length $REPAIR_MAX_WIRE
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
test_slews 5_place

write_db $build/5_place.odb
write_def $build/5_place.def
