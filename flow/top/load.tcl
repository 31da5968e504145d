source flow/top/settings.tcl
source flow/top/geometry.tcl
set build $::env(TOP_LAYOUT)

# LIBRARIES
# From the clock tree on, a stage times the slow and the fast corner in one session, each with the bank's
# own view of that corner.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib [concat $cell_libs [list $bank_lib]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) [list $bank_fast_lib]] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $cell_libs {
    read_liberty $lib
  }
  read_liberty $bank_lib
}
read_db $build/$previous.odb
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(TOP_SDC)
set_dont_use $DONT_USE_CELLS

# BANK BUDGETS
# A budget view's times are the partition's budgets, which no derate widens.
if {[info exists ::env(BANK_TIMING)]} {
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */vwb_bank]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */vwb_bank]
  puts "budgets: bank pins timed against the port budgets in $::env(BANK_TIMING)"
}

# SCAN ENABLE
# The layout leaves scan_en free, so that the shift paths are timed at the functional clock and get their
# hold repaired; the sign-off's shift mode holds it at 1.
unset_case_analysis [get_ports scan_en]

# WIRES
# The platform gives M8 and M9 no resistance; these are the extraction rules' values. Clock nets are routed
# on M4 and up, and are estimated on M5 rather than at the platform's blended value. Where the tool settings
# give a hook, estimates follow the extraction rules instead: on the platform's values the tree read 74 ps
# later at SS on global routes than once extracted, and the route stage's hold repair paid for the difference.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
  source $::env(ESTIMATE_HOOK)
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# Options of the hold repairs after the tree: with HOLD_MISSED_ONLY = 1 only the ends under the hold margin are
# padded, and none that already meet it.
proc hold_missed_only {} {
  if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) == 1} {
    return {-hold_missed_only}
  }
  return {}
}
