# LOAD A SAVED STAGE
# From the clock tree on, the stages time the slow and the fast corner in one session (FAST_LIB_FILES), and
# the port budgets of the SDC count from the built tree.
proc load_stage {stage} {
    if {[info exists ::env(FAST_LIB_FILES)]} {
        define_corners slow fast
        foreach lib $::env(LIB_FILES) {
            read_liberty -corner slow $lib
        }
        foreach lib $::env(FAST_LIB_FILES) {
            read_liberty -corner fast $lib
        }
    } else {
        foreach lib $::env(LIB_FILES) {
            read_liberty $lib
        }
    }
    read_db $::env(RESULTS_DIR)/$stage.odb
    if {[info exists ::env(CLOCK_TREE_BUILT)]} {
        set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
    }
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # Clock nets are routed on M5 and up, not at the platform's blended value.
    set_wire_rc -clock -layer M5
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The port budgets take their reference register from the clock arrivals of the session, so the SDC is read
# again once the wires have parasitics, as the sign-off reads it after its extraction. A load set by the SDC is
# timed right only after the parasitics are read once more, so the caller passes the command that reads them.
proc read_budgets {parasitics} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    uplevel 1 $parasitics
}

proc save_stage {stage} {
    write_db $::env(RESULTS_DIR)/$stage.odb
    write_def $::env(RESULTS_DIR)/$stage.def
}

proc micron {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# POWER RECOVERY
# Cells on paths with setup slack beyond the margin are made smaller, before hold is repaired, so that hold
# is mended on the sizes that stay. POWER_RECOVERY is the percentage of such paths taken; 0 leaves them.
proc recover_power {} {
    if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) > 0} {
        repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(SETUP_MARGIN)
    }
}
