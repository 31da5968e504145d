source flow/top/settings.tcl
set build $::env(TOP_LAYOUT)

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef
foreach lib $cell_libs {
  read_liberty $lib
}
read_liberty $bank_lib

# NETLIST
read_verilog $::env(TOP_NETLIST)
link_design kalix_vwb
read_sdc $::env(TOP_SDC)

# BANKS
# Every block instance is a bank copy. Its index, the number at the end of its name, gives its row and slot.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "floorplan: expected 8 bank copies, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
puts "floorplan: bank [$bank_master getName] is $bank_width x $bank_height um"

# SLOTS
# Banks 0 and 1 (4 and 5) and banks 2 and 3 (6 and 7) stand a channel apart, the crossbar column between banks 1 and 2.
# Slot pitches are rounded to half a bump pitch, so that every SRAM sits alike under the bump grid of both rails.
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
set half_bump [expr {$BUMP_PITCH / 2}]
set channel_pitch [snap [snap [expr {$bank_width + $CHANNEL_WIDTH}] $half_bump] $BANK_GRID_X]
set column_pitch [snap [snap [expr {$bank_width + $COLUMN_WIDTH}] $half_bump] $BANK_GRID_X]
set slot_x [list 0.0 $channel_pitch [expr {$channel_pitch + $column_pitch}] [expr {2 * $channel_pitch + $column_pitch}]]
set west_channel [expr {[lindex $slot_x 1] - $bank_width}]
set column_width [expr {[lindex $slot_x 2] - [lindex $slot_x 1] - $bank_width}]
set east_channel [expr {[lindex $slot_x 3] - [lindex $slot_x 2] - $bank_width}]
foreach channel [list $west_channel $east_channel] {
  if {$channel > $CHANNEL_WIDTH_MAX} {
    error "floorplan: channel of $channel um, over $CHANNEL_WIDTH_MAX"
  }
}

# DIE
set site_width [expr {[[[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite $PLACE_SITE] getWidth] / double($dbu)}]
set die_width [expr {ceil(([lindex $slot_x 3] + $bank_width) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil((2 * $bank_height + $SPINE_HEIGHT) / $ROW_GRID_Y - 1e-6) * $ROW_GRID_Y}]
set spine_low $bank_height
set spine_high [expr {$die_height - $bank_height}]
set column_low [expr {[lindex $slot_x 1] + $bank_width}]
set column_high [lindex $slot_x 2]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $PLACE_SITE
source $platform/openRoad/make_tracks.tcl

# The north banks' port edge lies 36 nm above an M4 track; the south banks are raised by a few nm so that
# theirs lies as far below one. Level with the die's edge, the south banks' port edge fell on an M4 track, and
# the router left end-of-line and spacing faults at their busiest pins.
set m4_rows [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set north_edge [expr {round(($die_height - $bank_height) * $dbu)}]
set below 0
foreach track $m4_rows {
  if {$track <= $north_edge} {
    set below $track
  }
}
set m4_pitch [expr {[lindex $m4_rows 1] - [lindex $m4_rows 0]}]
set south_y 0
while {([lindex $m4_rows 0] - round($bank_height * $dbu) - $south_y) % $m4_pitch != $north_edge - $below} {
  incr south_y
}
set south_y [expr {$south_y / double($dbu)}]
set spine_low [expr {$bank_height + $south_y}]
puts [format "floorplan: south banks at y %.3f um, port edges %.3f um from an M4 track" $south_y [expr {($north_edge - $below) / double($dbu)}]]

foreach bank $banks {
  regexp {(\d+)$} [$bank getName] -> index
  set x [lindex $slot_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$bank getName] -location [list $x $south_y] -orientation $SOUTH_ROW_ORIENT -exact
  } else {
    place_macro -macro_name [$bank getName] -location [list $x [expr {$die_height - $bank_height}]] -orientation $NORTH_ROW_ORIENT -exact
  }
  $bank setPlacementStatus FIRM
}

# ROWS
# Standard cells go only into the spine and the column. The plain channels between banks keep no rows and a hard
# blockage, since a cell there would sit in a strip too narrow for a tap.
cut_rows -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y
set channels {}
foreach {left right} [list 0 1 2 3] {
  set x_low [expr {[lindex $slot_x $left] + $bank_width}]
  set x_high [lindex $slot_x $right]
  lappend channels [list $x_low 0 $x_high $bank_height] [list $x_low $spine_high $x_high $die_height]
}
foreach channel $channels {
  lassign [lmap value $channel { expr {round($value * $dbu)} }] x_low y_low x_high y_high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x_low - $MACRO_ROWS_HALO_X * $dbu && [$box xMax] <= $x_high + $MACRO_ROWS_HALO_X * $dbu &&
        [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      odb::dbRow_destroy $row
    }
  }
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
}

# Rows on the die's north and south edges, the column's first and last, are removed. Their rails would lie on
# the edge, half outside it, and the grid's vias on them pulled the M5 straps 23 nm past the outline.
set die [$block getDieArea]
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "floorplan: $edge_rows rows at the north and south edges removed"

# TAPS
tapcell -distance 25 -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

# FIGURES
puts [format "floorplan: die %.3f x %.3f um, %.0f um2, ratio %.2f" $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "floorplan: spine %.3f x %.3f um (y %.3f to %.3f)" $die_width [expr {$spine_high - $spine_low}] $spine_low $spine_high]
puts [format "floorplan: column %.3f x %.3f um (x %.3f to %.3f)" $column_width $die_height $column_low $column_high]
puts [format "floorplan: channels %.3f um (banks 0-1, 4-5) and %.3f um (banks 2-3, 6-7)" $west_channel $east_channel]
puts "floorplan: bank slots x = $slot_x"

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
