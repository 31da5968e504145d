# Spine, column and bank boxes of the placed top, in microns, found from the banks' places.
proc top_geometry {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient]]
    if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
      lappend south $entry
    } else {
      lappend north $entry
    }
  }
  set south [lsort -real -index 1 $south]
  set north [lsort -real -index 1 $north]

  set spine_low [tcl::mathfunc::max {*}[lmap bank $south { lindex $bank 4 }]]
  set spine_high [tcl::mathfunc::min {*}[lmap bank $north { lindex $bank 2 }]]

  # The column is the widest gap between neighbours in the south row.
  set column {0 0}
  foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
    set gap [list [lindex $left 3] [lindex $right 1]]
    if {[lindex $gap 1] - [lindex $gap 0] > [lindex $column 1] - [lindex $column 0]} {
      set column $gap
    }
  }

  dict create die [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    spine [list $spine_low $spine_high] column $column south $south north $north
}
