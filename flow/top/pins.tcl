set previous 3_power
source flow/top/load.tcl
set block [ord::get_db_block]
set geometry [top_geometry]
lassign [dict get $geometry die] die_x_low die_y_low die_x_high die_y_high
lassign [dict get $geometry spine] spine_low spine_high
lassign [dict get $geometry column] column_low column_high

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# EDGES
# The matrix unit's store and replay ports face the west end of the spine, L2's drain the east end. The core's probe,
# check and commit ports, clk and rst_n come in at the south foot of the column; the ring and scan at its north head.
set west [ports_like $block {st_* rp_*}]
set east [ports_like $block {dr_*}]
set south [ports_like $block {pr0_* pr1_* sc_* ec_*}]
set north [ports_like $block {ring_* scan_* test_mode}]
# Ports keep PIN_EDGE_MARGIN from the banks' edges. A port in the routing cell that a bank covers can only be
# reached across that cell, which has no free track, and overflowed in the first placements.
set column_middle [expr {($column_low + $column_high) / 2}]
set spine_pins [expr {$spine_low + $PIN_EDGE_MARGIN}]-[expr {$spine_high - $PIN_EDGE_MARGIN}]
set column_pins [expr {$column_low + $PIN_EDGE_MARGIN}]-[expr {$column_high - $PIN_EDGE_MARGIN}]
set_io_pin_constraint -pin_names $west -region left:$spine_pins
set_io_pin_constraint -pin_names $east -region right:$spine_pins
set_io_pin_constraint -pin_names $south -region bottom:$column_pins
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$column_middle - 1}]-[expr {$column_middle + 1}]
set_io_pin_constraint -pin_names $north -region top:$column_pins

set placed [concat $west $east $south $north clk rst_n]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "pins: port [$bterm getName] has no edge"
  }
}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance 2 -min_distance_in_tracks

write_db $build/4_pins.odb
write_def $build/4_pins.def
