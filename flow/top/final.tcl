set previous 8_eco
source flow/top/load.tcl
source flow/top/figures.tcl
set final $::env(FINAL_DIR)
file mkdir $final
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
# All are written before the extraction, which drops the router's patches.
save_stage 9_final
write_def $final/kalix_vwb.def
write_verilog -remove_cells [list $TAP_CELL_NAME {*}$::env(FILL_CELLS)] $final/kalix_vwb.v

# PARASITICS
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/kalix_vwb.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/kalix_vwb.spef
}

# REPORTS
report_stage 9_final
report_clock_min_period
