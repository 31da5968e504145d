# A netlist from a DEF, for levels whose flow writes none at that stage.
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances of [[ord::get_db_block] getName] in $::env(NETLIST_OUT)"
