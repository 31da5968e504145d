set previous 8_eco
source flow/top/load.tcl
source flow/top/figures.tcl
set final $::env(FINAL_DIR)
file mkdir $final
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
save_stage 9_final
write_def $final/kalix_vwb.def
write_verilog -remove_cells [list $TAP_CELL_NAME {*}$::env(FILL_CELLS)] $final/kalix_vwb.v

# PARASITICS
source flow/extract.tcl
extract_def $final/kalix_vwb.def $final/kalix_vwb.spef [list $tech_lef {*}$cell_lefs $bank_lef]

# REPORTS
report_stage 9_final
report_clock_min_period
