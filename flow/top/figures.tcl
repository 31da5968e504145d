# PORTS ON LOGIC
# The ports that switch and meet a cell other than a buffer: the sign-off wants a buffer at each.
proc bare_ports {} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $::env(CONSTANT_PORTS)} {
      continue
    }
    set outward [expr {[$port getIoType] eq "OUTPUT"}]
    foreach pin [$net getITerms] {
      if {$outward == [$pin isOutputSignal] && ![regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# Gives each port that meets logic a buffer of its own.
proc buffer_bare_ports {} {
  set count 0
  foreach port [bare_ports] {
    if {[$port getIoType] eq "OUTPUT"} {
      insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports [$port getName]] \
        -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[$port getNet] getName]] \
        -buffer_name port_buffer -net_name port_net
    }
    incr count
  }
  return $count
}

# TEST CONTROLS
# The loads behind a port, found through buffers and delay cells, and the buffers passed on the way.
proc test_loads {net} {
  set loads {}
  set buffers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [test_loads [[$inst getFirstOutput] getNet]] more passed
      lappend loads {*}$more
      lappend buffers {*}$passed
    } else {
      lappend loads $pin
    }
  }
  return [list $loads $buffers]
}

# The worst slew at the loads and buffers of each test control. Case analysis hides the slews of a constant
# net, so the ports are freed while they are read, and those named in held are held again after.
proc test_slews {stage {held {test_mode 0}}} {
  set block [ord::get_db_block]
  foreach port_name $::TEST_PORTS {
    unset_case_analysis [get_ports $port_name]
  }
  foreach port_name $::TEST_PORTS {
    lassign [test_loads [[$block findBTerm $port_name] getNet]] loads buffers
    set worst 0.0
    set where ""
    foreach pin [concat $loads [lmap buffer $buffers { $buffer findITerm A }]] {
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where $name
      }
    }
    puts [format "stage %s: %s slew at most %.1f ps at %s, %d loads, %d buffers" $stage $port_name $worst $where \
      [llength $loads] [llength $buffers]]
  }
  foreach {port_name value} $held {
    set_case_analysis $value [get_ports $port_name]
  }
}

# HOLD MISSES BY KIND
# Ends that miss hold at a corner, by the kind of path: shift paths into scan inputs, paths from ports, paths
# from and into the banks, and the rest.
proc hold_misses {stage corner} {
  set kinds [dict create shift 0 ports 0 from_banks 0 into_banks 0 other 0]
  set worst [dict create shift 0.0 ports 0.0 from_banks 0.0 into_banks 0.0 other 0.0]
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_cell [get_property [get_cells -of_objects $end] ref_name]
    if {[string match */SI [get_full_name $end]]} {
      set kind shift
    } elseif {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
      set kind ports
    } elseif {[llength [get_cells -quiet -of_objects $start -filter "ref_name == vwb_bank"]]} {
      set kind from_banks
    } elseif {$end_cell eq "vwb_bank"} {
      set kind into_banks
    } else {
      set kind other
    }
    dict incr kinds $kind
    dict set worst $kind [expr {min([dict get $worst $kind], [get_property $path slack])}]
  }
  puts "stage $stage $corner: ends that miss hold, [join [lmap {kind count} $kinds {
    format "%s %d (%.1f ps)" $kind $count [dict get $worst $kind] }] {, }]"
}

# LATENCY OF THE BANKS
# A bank's registers are clocked at its clock pin's arrival plus the insertion delay of its view.
proc bank_clock_arrivals {corner} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vwb_bank"] -filter "name == clk"] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# STAGE REPORTS
# Paths, limits and skew of a stage at each corner of the session, its cell counts and its slack.
proc report_stage {stage} {
  set reports $::env(TOP_REPORTS)
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/${stage}_hold_$corner.rpt
    report_clock_skew -corner $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
  }
  unset_case_analysis [get_ports test_mode]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  set_case_analysis 0 [get_ports test_mode]
  test_slews $stage
  report_design_area
  puts "stage $stage: [llength [bare_ports]] ports meet logic with no buffer"

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set buffers 0
  set clock_cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(BUF|HB|TIE)} $name]} {
      incr buffers
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" && ![string match ICG* $name]} {
      incr clock_cells
    }
  }
  puts [format "stage %s: %d cells without taps, fill and banks, %.1f um2, %d buffers and ties, %d clock buffers, SLVT %d (%.1f%%)" \
    $stage $cells $area $buffers $clock_cells $slvt [expr {100.0 * $slvt / $cells}]]

  # The sign-off holds registers at ports to the mean clock arrival of the top's registers, banks left out.
  set arrivals [::clock_arrival::sinks clk]
  foreach corner $corners {
    set spread "ideal clocks"
    if {[dict exists $arrivals $corner]} {
      set times [dict values [dict get $arrivals $corner]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set banks [dict values [bank_clock_arrivals $corner]]
      set spread [format "latency %.1f ps, registers %.1f to %.1f ps from the mean, bank clock pins %.1f to %.1f ps" \
        $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] \
        [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]]
    }
    puts [format "stage %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps; %s" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $spread]
  }
}
