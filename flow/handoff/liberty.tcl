set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The functional mode without the port drivers: write_timing_model would count a driver into every arc, and
# the next level drives these pins with its own cells.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read $channel] \n]
close $channel
set model_sdc $::env(HANDOFF_WORK)/${design}_${corner}_model.sdc
set channel [open $model_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $channel $line
    }
}
close $channel

set MODE func                  ;# the bank's SDC otherwise takes its mode from the environment
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_OUT)
puts "handoff: $design timing model at the $corner corner"
