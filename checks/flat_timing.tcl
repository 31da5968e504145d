# Flat timing of the top with every bank copy, one mode and one corner a session.
set preview [expr {$::env(FLAT_PREVIEW) eq "1"}]
set banks $::env(FLAT_BANKS)
set report $::env(FLAT_REPORT)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
puts "flat: top $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF)"
puts "flat: bank $::env(FLAT_BANK_NETLIST) with $::env(FLAT_BANK_SPEF)"
foreach bank $banks {
  if {[get_cells -quiet $bank] eq ""} {
    error "flat: no instance $bank in $::env(FLAT_TOP)"
  }
}

# PARASITICS
# Read before the constraints, so that the mean clock arrival of the port budgets sees them. The top's are
# read again after the SDC, whose set_load is otherwise timed wrongly.
# OpenSTA times a driver with the network of the highest net it reaches, and the top's SPEF replaces the
# bank's side of every net between the top and a bank with the top's side alone, so a bank output would drive
# no wire at all. The boundary SPEF holds these nets whole and is read after the top's each time. A bank's SPEF
# is read only once, because a second read under a path adds to the networks that are already there.
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_BOUNDARY_SPEF)

# CONSTRAINTS
# A preview has no clock tree at the top, so its clocks stay ideal.
set ::clock_tree_built [expr {!$preview}]
set MODE $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_BOUNDARY_SPEF)
if {!$preview} {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# Every driver with a load must reach all of its loads through its network. Drivers that drive nothing have
# none, and get_nets gives NULL for a pin left open.
set annotation [file rootname $report].annotation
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
    error "flat: unparsed line in $annotation: $line"
  }
}
close $stream
if {$section ne "partial"} {
  error "flat: $annotation has no count of partly annotated drivers"
}
if {[llength $missing]} {
  error "flat: [llength $missing] drivers lack parasitics to some of their loads, first [lrange $missing 0 4]; see $annotation"
}
puts "flat: parasitics reach every load ($unloaded drivers without loads have none)"

# FIGURES
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat: %s %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f (ps)" \
  [expr {$preview ? "PREVIEW" : "routed"}] $::env(FLAT_MODE) $::env(FLAT_CORNER) \
  $setup_wns $setup_tns $hold_wns $hold_tns]

# PATHS ACROSS THE PARTITION BOUNDARY
# Every such path passes a pin of a bank instance; paths inside one bank pass none. Scan and test pins are left
# out, so that the worst functional paths show.
set boundary {}
foreach pin [get_pins -of_objects [get_cells $banks]] {
  if {![regexp {/(clk|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_full_name $pin]]} {
    lappend boundary $pin
  }
}
foreach side {max min} label {setup hold} {
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts [format "flat: worst %s across the boundary %.1f from %s to %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -through $boundary -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -through $boundary -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# PORT BUDGETS
# At every bank pin of the functional mode: the arrival at the bank's first loads of an input and the required
# times at the bank's driver of an output, with each copy's mean clock arrival at its own flops, for
# checks/port_budgets.py. Ideal clocks of a preview have no latency.
proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

if {$::env(FLAT_MODE) eq "func"} {
  set budgets [open $::env(FLAT_BUDGETS) w]
  puts $budgets "corner $::env(FLAT_CORNER) period [get_property [get_clocks clk] period]"
  foreach bank $banks {
    set sum 0.0
    set count 0
    foreach pin [get_pins $bank/*/CLK] {
      if {[string match SDF* [get_property [$pin instance] ref_name]]} {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      error "flat: no flops found in $bank"
    }
    puts $budgets "clock $bank [expr {$preview ? 0.0 : $sum / $count}] $count"
    foreach port [get_pins $bank/*] {
      set name [string range [get_full_name $port] [string length $bank/] end]
      if {[regexp {^(clk|scan_en|test_mode|scan_in.*|scan_out.*)$} $name]} {
        continue
      }
      set net [get_nets $bank/$name]
      if {[get_property $port direction] eq "input"} {
        set loads [leaf_pins $net input]
        if {![llength $loads]} {
          puts $budgets "unresolved $bank $name"
          continue
        }
        set latest [tcl::mathfunc::min {*}[lmap pin $loads {
          expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])} }]]
        set earliest [tcl::mathfunc::min {*}[lmap pin $loads {
          expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])} }]]
        puts $budgets "input $bank $name $latest $earliest"
      } else {
        set driver [leaf_pins $net output]
        if {[llength $driver] != 1} {
          puts $budgets "unresolved $bank $name"
          continue
        }
        set latest [expr {max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
        set earliest [expr {min([get_property $driver arrival_min_rise], [get_property $driver arrival_min_fall])}]
        set required_max [expr {$latest + [get_property $driver slack_max]}]
        set required_min [expr {$earliest - [get_property $driver slack_min]}]
        puts $budgets "output $bank $name $required_max $required_min"
      }
    }
  }
  close $budgets
}
puts "flat: done"
