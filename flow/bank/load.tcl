# LOAD A SAVED STAGE
proc load_stage {stage} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # Clock nets are routed on M5 and up, not at the platform's blended value.
    set_wire_rc -clock -layer M5
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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
