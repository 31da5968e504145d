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

# MEAN CLOCK ARRIVAL
# The partition's port budgets count from the mean clock arrival at the scan flops, each taken halfway between
# its early and late arrival as flat timing takes it. The top's budget view reads it from here. Only a built tree
# has one, so an earlier stage's views have no mean and give no budget view.
if {[info exists ::env(VIEW_SPEF)]} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match SDF* [get_property [$pin instance] ref_name]]} {
            set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "views: no scan flops to take the mean clock arrival from"
    }
    set channel [open $views/$::env(DESIGN_NAME)_$corner.mean w]
    puts $channel [format "mean %s %.2f" $corner [expr {$sum / $count}]]
    close $channel
    puts [format "Views: mean clock arrival %.1f ps at %d flops" [expr {$sum / $count}] $count]
} else {
    file delete -force $views/$::env(DESIGN_NAME)_$corner.mean
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$corner.lib
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "Views: $corner timing model from $::env(VIEW_STAGE)"
