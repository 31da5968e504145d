foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
# One Liberty file gives the session the kit's units, in which setRC.tcl states the vias' resistance.
read_liberty $::env(RCX_LIB)
read_def $::env(RCX_DEF)

# CUT LAYERS
# The technology LEF has no via resistance. The kit's values come from its setRC.tcl.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via value]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$value * [sta::unit_scale resistance]}]
    incr vias
  }
}
close $stream
if {$vias == 0} {
  error "rcx: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# EXTRACTION
# The kit has one model in its rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
puts "rcx: $::env(RCX_DEF) extracted with $vias via resistances into $::env(RCX_SPEF)"
