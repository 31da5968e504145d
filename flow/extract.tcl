# PARASITICS
# The layout tool's own extractor read 7.6% more capacitance than the sign-off's on the same routes, and bank 3's
# st_data[267] 46 ps later on release 1.1. A stage extracts with OpenROAD's extractor instead, from the DEF that
# it has just written, as the sign-off does, and reads the result at both corners.
set ::rcx_script [file join [file dirname [info script]] rcx.tcl]

proc extract_def {def spef lefs} {
  set ::env(RCX_DEF) $def
  set ::env(RCX_SPEF) $spef
  set ::env(RCX_LEFS) $lefs
  set ::env(RCX_LIB) [lindex $::env(LIB_FILES) 0]
  set log [file rootname $spef].rcx.log
  if {[catch {exec $::env(RCX) -exit -no_init -no_splash $::rcx_script > $log 2>@1} message]} {
    error "extract: the extractor failed on $def, see $log: $message"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
