# Standard-cell power of the flat design under two activities, the sustained workload and idle.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_BANK_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design $::env(POWER_TOP)

# PARASITICS
# As in flat timing, the top's SPEF holds only the top's side of each net between the top and a bank, so the
# boundary SPEF with these nets whole is read after the top's each time. The top's are read again after the SDC,
# whose set_load is otherwise taken wrongly.
foreach bank $::env(POWER_BANKS) {
  read_spef -path $bank $::env(POWER_BANK_SPEF)
}
read_spef $::env(POWER_TOP_SPEF)
read_spef $::env(POWER_BOUNDARY_SPEF)

# Clocks propagate through the built trees; a preview keeps them ideal.
set ::clock_tree_built $::env(POWER_PROPAGATED)
set MODE func
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(POWER_TOP_SPEF)
read_spef $::env(POWER_BOUNDARY_SPEF)
puts "power: top $::env(POWER_TOP_NETLIST) with $::env(POWER_TOP_SPEF)"
puts "power: bank $::env(POWER_BANK_NETLIST) with $::env(POWER_BANK_SPEF)"
puts "power: boundary nets from $::env(POWER_BOUNDARY_SPEF)"

# ANNOTATION
# Every driver with a load must reach all of its loads through its network. A boundary SPEF cut off after a
# whole net still reads without error, and its lost nets show here as bank pins without wire.
set annotation $::env(POWER_DIR)/parasitics.annotation
report_parasitic_annotation -report_unannotated > $annotation
set section ""
set unloaded 0
set missing {}
set stream [open $annotation]
while {[gets $stream line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend missing $name
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    } else {
      incr unloaded
    }
  } elseif {$section eq "" || ![string match " *" $line]} {
    error "power: unparsed line in $annotation: $line"
  }
}
close $stream
if {$section ne "partial"} {
  error "power: $annotation has no count of partly annotated drivers"
}
if {[llength $missing]} {
  error "power: [llength $missing] drivers lack parasitics to some of their loads, first [lrange $missing 0 4]; see $annotation"
}
puts "power: parasitics reach every load ($unloaded drivers without loads have none)"

# ACTIVITIES
# Each SAIF covers one dump window of the same run.
foreach {name saif scope} $::env(POWER_ACTIVITIES) {
  read_saif -scope $scope $saif
  report_activity_annotation > $::env(POWER_DIR)/$name.annotation
  report_power -digits 6 > $::env(POWER_DIR)/$name.power
  puts "power: $name from $saif"
}
puts "power: done"
