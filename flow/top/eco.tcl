set previous 7_route
source flow/top/load.tcl
source flow/top/figures.tcl
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
unset_dont_use $::env(HOLD_CELLS)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$MAX_ROUTING_LAYER
set_propagated_clock [all_clocks]

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(TOP_REPORTS)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_REPORTS)/$name.spef
  }
}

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

# BANK INPUT BUDGETS
# The top's repairs time each bank input against the bank's view, which leaves many inputs more time than the
# partition's input budget (specification, section Partition port budgets): in run top-38 bank 3's
# st_data[267] kept 120 ps against its view and came 4.4 ps past the budget on this extraction (the sign-off's
# read the same layout 45 ps earlier, run top-39). Each bank input whose latest
# arrival at SS is later than the late clock arrival at its copy's clock pin, plus the mean clock arrival at the
# bank's flops behind that pin (BANK_CLOCK_MEAN), plus the budget (BANK_INPUT_BUDGET), less BUDGET_MARGIN, has
# the buffers and inverters that drive it, back to the first other cell, made stronger.
proc budget_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  set late 0
  set worst -1e9
  foreach bank [get_cells -filter "ref_name == vwb_bank" *] {
    set bank_name [get_full_name $bank]
    set clock [get_property [get_pins $bank_name/clk] arrival_max_rise]
    set limit [expr {$clock + $::env(BANK_CLOCK_MEAN) + $::env(BANK_INPUT_BUDGET) - $::env(BUDGET_MARGIN)}]
    foreach pin [get_pins $bank_name/*] {
      set port [string range [get_full_name $pin] [string length $bank_name/] end]
      if {[get_property $pin direction] ne "input" || [regexp {^(clk|scan_en|test_mode|scan_in.*)$} $port]} {
        continue
      }
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set over [expr {$arrival - $clock - $::env(BANK_CLOCK_MEAN) - $::env(BANK_INPUT_BUDGET)}]
      set worst [expr {max($worst, $over)}]
      if {$arrival <= $limit} {
        continue
      }
      incr late
      set net [get_nets -of_objects $pin]
      for {set level 0} {$level < 12} {incr level} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV)x} [get_property $cell ref_name]]} break
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ni $drivers} {
          lappend drivers $inst
        }
        set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} break
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} break
      }
    }
  }
  puts [format "eco: %d bank inputs later than the budget less %s ps, worst %.1f ps past the budget itself" \
    $late $::env(BUDGET_MARGIN) $worst]
  return $drivers
}

# HOLD ON EXTRACTED WIRES
# Hold at the fast corner fell by up to 13 ps from the global route to the extracted wires, most on shift paths
# between neighbours of a chain. The last hold repair reads the extraction; only its new cells move, and the
# nets whose pins changed are routed again.
read_extraction 8_eco_before
set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
puts [format "eco: extracted hold WNS %.1f ps (slow), %.1f ps (fast), setup WNS %.1f ps (slow)" \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
report_check_types -max_slew -violators > $reports/8_eco_slew.rpt
set slow_drivers [slew_drivers $reports/8_eco_slew.rpt]
puts "eco: [llength $slow_drivers] drivers of pins over a slew limit on extracted wires"
set late_drivers [budget_drivers]
puts "eco: [llength $late_drivers] buffers and inverters on bank inputs past their budget"
if {$hold < $::env(ECO_HOLD_MARGIN) || [llength $slow_drivers] || [llength $late_drivers]} {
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
      set box [$pin getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -net [get_nets $net_name] -buffer_cell $::env(ECO_SLEW_BUFFER) -buffer_name slew_split \
        -net_name slew_split_net -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      puts "eco: [$inst getName] ([[$inst getMaster] getName]) has no stronger cell, $net_name gets a buffer beside it"
      incr split
      continue
    }
    $inst swapMaster $master
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend resized $inst
  }
  foreach inst $late_drivers {
    if {$inst in $resized || [set master [stronger_master $inst]] eq "NULL"} continue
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
  puts "eco: [llength $resized] drivers made stronger and $split nets split for slew, $rerouted nets routed again after the repairs"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/8_eco_drc_hold.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
}

# Signal nets named by the checker's report, supplies left out.
proc faulty_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match list} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $list] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# ROUTER VIOLATIONS
# Faults that a detailed route leaves are cleared in rounds: the wires of the nets at each fault are taken up and
# routed again around the finished wiring, until the checker finds none.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  detailed_route -check_only -output_drc $reports/8_eco_check_$round.rpt
  set names [faulty_nets $reports/8_eco_check_$round.rpt]
  puts "eco: round $round, [llength $names] nets at router violations"
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/8_eco_drc_$round.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
}

detailed_route -check_only -output_drc $reports/8_eco_check.rpt
set channel [open $reports/8_eco_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/8_eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

# The database is written before its final extraction, which would drop the router's patches.
save_stage 8_eco
read_extraction 8_eco_after
puts [format "eco: after the ECO, hold WNS %.1f ps (slow), %.1f ps (fast), setup WNS %.1f ps (slow)" \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
