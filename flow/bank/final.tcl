source [file dirname [info script]]/load.tcl
load_stage 9_eco
set final $::env(FINAL_DIR)
set design $::env(DESIGN_NAME)
file mkdir $final

# DATABASE, DEF AND NETLIST
save_stage 9_final
write_def $final/$design.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $final/$design.v

# PARASITICS
source [file dirname [info script]]/../extract.tcl
extract_def $final/$design.def $final/$design.spef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
proc read_extraction {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_budgets {read_extraction $final/$design.spef}

# REPORTS
source [file dirname [info script]]/report.tcl
report_stage 9_final
