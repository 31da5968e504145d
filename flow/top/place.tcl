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
set south_input_top [expr {$SOUTH_INPUT_FENCE ? round($SOUTH_INPUT_HEIGHT * $dbu) : 0}]
fence $block column_foot [list [lindex $column_x 0] $south_input_top [lindex $column_x 1] [expr {round($spine_low * $dbu)}]] $FOOT_REGISTERS

# SOUTH INPUT STAGE
# The registers behind the south inputs and the logic between the pins and them are fenced together. Fenced
# alone, the registers moved south and left the fold in the spine, so the wire ran up and back (run top-53).
proc cone_from_ports {block patterns} {
  set front {}
  foreach port [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend front [$port getNet]
        break
      }
    }
  }
  set seen [dict create]
  set registers [dict create]
  set logic [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {![$pin isInputSignal] || [$master isBlock] || [string match {ICG*} [$master getName]]} continue
        if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
          dict set registers [$inst getName] $inst
          continue
        }
        dict set logic [$inst getName] $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  list $registers $logic
}

proc cone_to_registers {registers logic} {
  set found [dict create]
  set front [dict values $registers]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        foreach driver [[$pin getNet] getITerms] {
          set name [[$driver getInst] getName]
          if {[$driver isOutputSignal] && [dict exists $logic $name] && ![dict exists $found $name]} {
            dict set found $name 1
            lappend next [$driver getInst]
          }
        }
      }
    }
    set front $next
  }
  dict keys $found
}

if {$SOUTH_INPUT_FENCE} {
  lassign [cone_from_ports $block $SOUTH_INPUT_PORTS] behind logic
  set fenced [dict create]
  dict for {name inst} $behind {
    foreach pattern $SOUTH_INPUT_REGISTERS {
      if {[string match $pattern $name]} {
        dict set fenced $name $inst
        break
      }
    }
  }
  set region [odb::dbRegion_create $block south_inputs]
  odb::dbBox_create $region [lindex $column_x 0] 0 [lindex $column_x 1] $south_input_top
  set group [odb::dbGroup_create $region south_inputs]
  dict for {name inst} $fenced {
    $group addInst $inst
  }
  set gates [cone_to_registers $fenced $logic]
  foreach name $gates {
    $group addInst [dict get $logic $name]
  }
  puts "place: [dict size $fenced] registers and [llength $gates] gates fenced in south_inputs"
}
fence $block spine_crossing [list [lindex $column_x 0] [expr {round($spine_low * $dbu)}] [lindex $column_x 1] [expr {round($spine_high * $dbu)}]] $CROSSING_REGISTERS

# CORNER KEEP-OUTS
foreach side $CORNER_KEEPOUT_SIDES {
  if {$side eq "south"} {
    set low $spine_low
    set high [expr {$spine_low + $CORNER_KEEPOUT_HEIGHT}]
  } else {
    set low [expr {$spine_high - $CORNER_KEEPOUT_HEIGHT}]
    set high $spine_high
  }
  # Soft, since the rows' end caps and taps stand fixed inside them.
  foreach edge [list $column_low $column_high] {
    set keepout [odb::dbBlockage_create $block [expr {round(($edge - $CORNER_KEEPOUT_WIDTH) * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round(($edge + $CORNER_KEEPOUT_WIDTH) * $dbu)}] [expr {round($high * $dbu)}]]
    $keepout setSoft
    puts [format "place: no cells in (%.2f, %.2f) to (%.2f, %.2f)" [expr {$edge - $CORNER_KEEPOUT_WIDTH}] $low \
      [expr {$edge + $CORNER_KEEPOUT_WIDTH}] $high]
  }
}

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
