source [file dirname [info script]]/load.tcl
load_stage 9_eco
set final $::env(FINAL_DIR)
set design $::env(DESIGN_NAME)
file mkdir $final

# DATABASE, DEF AND NETLIST
# All are written before the extraction, which drops the router's patches.
save_stage 9_final
write_def $final/$design.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $final/$design.v

# PARASITICS
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$design.spef
proc read_extraction {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_extraction $final/$design.spef
read_budgets {read_extraction $final/$design.spef}

# REPORTS
source [file dirname [info script]]/report.tcl
report_stage 9_final
