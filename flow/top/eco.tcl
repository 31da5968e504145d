set previous 7_route
source flow/top/load.tcl
source flow/top/figures.tcl
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
unset_dont_use $::env(HOLD_CELLS)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$MAX_ROUTING_LAYER
set_propagated_clock [all_clocks]

source flow/extract.tcl
set lefs [list $tech_lef {*}$cell_lefs $bank_lef]

# Pins of every signal net, to find the nets that a repair changed.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap pin [$net getITerms] {
      string cat [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }]]
  }
  return $pins
}

proc route_changed_nets {block before} {
  set count 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr count
    }
  }
  return $count
}

# Drivers of the pins that the extracted wires put over their slew limit, from the limits report.
proc slew_drivers {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && [list $inst [get_full_name $net]] ni $drivers} {
        lappend drivers [list $inst [get_full_name $net]]
      }
    }
  }
  return $drivers
}

# The strongest cell of the same function and threshold, up to a drive of 8, that placement does not bar
# (AO21x1 to AO21x2, BUFx3 to BUFx8), or NULL.
proc stronger_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+?)x(\d+)f?_(ASAP7_75t_\w+)$} $name -> stem drive threshold]} {
    return NULL
  }
  set best NULL
  set best_drive $drive
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${stem}x(\\d+)f?_${threshold}\$" [$master getName] -> other] || $other <= $best_drive
          || $other > 8} {
        continue
      }
      set barred 0
      foreach pattern $::DONT_USE_CELLS {
        if {[string match $pattern [$master getName]]} {
          set barred 1
        }
      }
      if {!$barred} {
        set best $master
        set best_drive $other
      }
    }
  }
  return $best
}

proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source flow/top/router_faults.tcl

# HOLD ON EXTRACTED WIRES
# Hold at the fast corner falls by 6 to 9 ps from the global route to the extracted wires, so the last repairs
# read the extraction. Only their new cells move, and the nets whose pins changed are routed again. The repairs
# load some nets further (delay cells on the banks' outputs put two of them over the slew limit), so a second
# pass reads the extraction of the repaired layout and mends what it finds.
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  if {$pass == 1} {
    extract_def $build/7_route.def $reports/8_eco_before.spef $lefs
  } else {
    save_stage 8_eco
    extract_def $build/8_eco.def $reports/8_eco_pass$pass.spef $lefs
  }
  set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  puts [format "eco: pass $pass, extracted hold WNS %.1f ps (slow), %.1f ps (fast), setup WNS %.1f ps (slow)" \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
  report_check_types -max_slew -violators > $reports/8_eco_slew_$pass.rpt
  set slow_drivers [slew_drivers $reports/8_eco_slew_$pass.rpt]
  puts "eco: [llength $slow_drivers] drivers of pins over a slew limit on extracted wires"
  set setup [worst_slack -max -corner slow]
  if {$hold >= $::env(ECO_HOLD_MARGIN) && $setup >= $::env(ECO_SETUP_MARGIN) && [llength $slow_drivers] == 0} {
    break
  }
  remove_fillers
  set before [net_pins $block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  global_route -start_incremental

  # SOUTH INPUT WIRES
  # A south input short of setup whose readers stand far from its pin gets a strong buffer beside the pin, so
  # that the outside driver no longer drives the long wire. Timing repair leaves these nets alone, and run top-63
  # missed by 3.6 ps on pr1_addr[16], with 27.4 fF and 225.6 ps of slew at the pin and its first reader 100 um away
  # in the spine.
  set port_buffers 0
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    foreach port [get_ports $SOUTH_INPUT_PORTS] {
      set slack [get_property $port slack_max]
      if {$slack eq "" || $slack >= $::env(ECO_SETUP_MARGIN)} continue
      set net [[$block findBTerm [get_full_name $port]] getNet]
      lassign [pin_center [$block findBTerm [get_full_name $port]]] pin_x pin_y
      set far 0
      foreach reader [$net getITerms] {
        lassign [pin_center $reader] x y
        set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      set dbu [$block getDbUnitsPerMicron]
      if {$far < $::env(ECO_PORT_WIRE) * $dbu} continue
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_SLEW_BUFFER) -buffer_name port_buffer \
        -net_name port_buffer_net -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 2.0}]]
      # The column's foot is a fence, which the legalizer keeps other cells out of, so the buffer joins it.
      set readers [$net getITerms]
      if {[llength $readers] != 1} {
        error "eco: [get_full_name $port] drives [llength $readers] pins after its buffer"
      }
      [$block findGroup column_foot] addInst [[lindex $readers 0] getInst]
      puts [format "eco: %s, setup slack %.1f ps, readers up to %.1f um from its pin, gets a buffer at the pin" \
        [get_full_name $port] $slack [expr {$far / double($dbu)}]]
      incr port_buffers
    }
  }

  # SETUP ON EXTRACTED WIRES
  # Bank pins are timed against the port budgets here, so a bank input that the routes made late is mended
  # like any other setup miss.
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}[hold_missed_only]

  # SLEW ON EXTRACTED WIRES
  # A few long nets of every run came out over the slew limit once extracted, each time others, and no repair
  # after the tree sees them. Their drivers take the strongest cell of their kind and may move to fit; the
  # nets on them are routed again. repair_design is no help here: it goes by its own estimates, not the
  # extracted wires, and buffered 11,785 nets.
  set resized {}
  set split 0
  foreach driver $slow_drivers {
    lassign $driver inst net_name
    if {$inst in $resized} continue
    set master [stronger_master $inst]
    if {$master eq "NULL"} {
      # A bank's port or a delay cell has no stronger size, so its net gets a buffer beside the driver.
      set net [[ord::get_db_block] findNet $net_name]
      set pin NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set pin $candidate
        }
      }
      if {$pin eq "NULL"} {
        puts "eco: no stronger cell and no driver pin for [$inst getName] on $net_name"
        continue
      }
      # The buffer goes halfway to the farthest reader. Put beside the driver, it left the long wire on a weaker
      # cell (run top-55: net18963, 328 um routed, 384 ps at remap20740/A after three passes).
      lassign [pin_center $pin] driver_x driver_y
      set far_x $driver_x
      set far_y $driver_y
      set far 0
      foreach candidate [$net getITerms] {
        lassign [pin_center $candidate] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {![$candidate isOutputSignal] && $distance > $far} {
          set far $distance
          set far_x $x
          set far_y $y
        }
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -net [get_nets $net_name] -buffer_cell $::env(ECO_SLEW_BUFFER) -buffer_name slew_split \
        -net_name slew_split_net -location [list [expr {($driver_x + $far_x) / 2.0 / $dbu}] \
        [expr {($driver_y + $far_y) / 2.0 / $dbu}]]
      puts [format "eco: %s (%s) has no stronger cell, %s gets a buffer halfway to its farthest reader, %.1f um away" \
        [$inst getName] [[$inst getMaster] getName] $net_name [expr {$far / double($dbu)}]]
      incr split
      continue
    }
    $inst swapMaster $master
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend resized $inst
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  set rerouted [route_changed_nets $block $before]
  foreach inst $resized {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  puts "eco: $port_buffers south inputs buffered at their pins, [llength $resized] drivers made stronger and $split nets split for slew, $rerouted nets routed again after the repairs"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/8_eco_drc_hold_$pass.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

  clear_router_faults $pass $::env(ECO_ROUNDS)
}

detailed_route -check_only -output_drc $reports/8_eco_check.rpt
set channel [open $reports/8_eco_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/8_eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

save_stage 8_eco
extract_def $build/8_eco.def $reports/8_eco_after.spef $lefs
puts [format "eco: after the ECO, hold WNS %.1f ps (slow), %.1f ps (fast), setup WNS %.1f ps (slow)" \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
report_check_types -max_slew -violators > $reports/8_eco_slew_after.rpt
puts "eco: [llength [slew_drivers $reports/8_eco_slew_after.rpt]] drivers of pins over a slew limit after the ECO"
