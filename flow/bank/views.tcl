source [file dirname [info script]]/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# The view leaves the port drivers out: write_timing_model would count the driver into every arc, and the
# top times these pins with its own cells.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set channel [open $views/$::env(DESIGN_NAME)_$corner.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $channel $line
    }
}
close $channel

# A routed stage is timed through its tree, on its extracted wires.
if {[info exists ::env(VIEW_SPEF)]} {
    set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
    read_sdc $views/$::env(DESIGN_NAME)_$corner.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $views/$::env(DESIGN_NAME)_$corner.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$corner.lib
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "Views: $corner timing model from $::env(VIEW_STAGE)"
