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

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# SCAN CHAINS
source flow/top/scan_stitch.tcl
global_placement -incremental -timing_driven -density $PLACE_DENSITY

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $build/5_place.odb
write_def $build/5_place.def
