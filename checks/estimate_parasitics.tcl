# Estimated parasitics of a placed DEF as SPEF, with the netlist from the same database, for previews.
foreach lef $::env(PREVIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(PREVIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(PREVIEW_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PREVIEW_SPEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PREVIEW_NETLIST)
puts "preview: parasitics of [[ord::get_db_block] getName] estimated from placement in $::env(PREVIEW_SPEF)"
