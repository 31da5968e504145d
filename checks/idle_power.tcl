# Standard-cell power of the flat design under two activities, the sustained workload and idle.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_BANK_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design $::env(POWER_TOP)
foreach bank $::env(POWER_BANKS) {
  read_spef -path $bank $::env(POWER_BANK_SPEF)
}
read_spef $::env(POWER_TOP_SPEF)
# Clocks propagate through the built trees; a preview keeps them ideal.
set ::clock_tree_built $::env(POWER_PROPAGATED)
set MODE func
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(POWER_TOP_SPEF)
puts "power: top $::env(POWER_TOP_NETLIST) with $::env(POWER_TOP_SPEF)"
puts "power: bank $::env(POWER_BANK_NETLIST) with $::env(POWER_BANK_SPEF)"

# ACTIVITIES
# Each SAIF covers one dump window of the same run.
foreach {name saif scope} $::env(POWER_ACTIVITIES) {
  read_saif -scope $scope $saif
  report_activity_annotation > $::env(POWER_DIR)/$name.annotation
  report_power -digits 6 > $::env(POWER_DIR)/$name.power
  puts "power: $name from $saif"
}
puts "power: done"
