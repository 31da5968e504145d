# DESIGN
foreach lib $::env(DELAY_LIBS) {
  read_liberty $lib
}
read_db $::env(DELAY_ODB)
set ::clock_tree_built 1
read_sdc $::env(DELAY_SDC)
set_propagated_clock [all_clocks]
set banks [get_cells -filter "ref_name == vwb_bank" *]
set skipped {^(clk|scan_en|test_mode|scan_in.*|scan_out.*)$}

proc worst {pin side} {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  if {$side eq "max"} {
    return [expr {max($rise, $fall)}]
  }
  return [expr {min($rise, $fall)}]
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return [get_ports -quiet -of_objects $net]
}

# PIN TIMES
# Wire delay of an input is its late arrival less that of the net's driver, edge by edge.
proc measure {label} {
  global banks skipped figures
  foreach bank $banks {
    set name [get_full_name $bank]
    dict set figures $label clock $name [worst [get_pins $name/clk] max]
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      if {[regexp $skipped $port]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set driver [driver_of $pin]
        set wire 0.0
        if {$driver ne ""} {
          set wire [expr {max([get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise],
                              [get_property $pin arrival_max_fall] - [get_property $driver arrival_max_fall])}]
        }
        dict set figures $label input $name/$port [list [worst $pin max] [worst $pin min] $wire]
      } else {
        set required [expr {min([get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise],
                                [get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall])}]
        dict set figures $label output $name/$port [list $required [get_property $pin slack_min]]
      }
    }
  }
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    dict set figures $label worst $side [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# BOTH EXTRACTIONS
# The second file holds every routed net of the first, so nothing of the first is left over.
set labels {}
foreach {label spef} $::env(DELAY_SPEFS) {
  read_spef $spef
  measure $label
  lappend labels $label
  puts [format "delay: %s setup WNS %.1f, hold WNS %.1f (ps)" $label [worst_slack -max] [worst_slack -min]]
}
lassign $labels first second

# TABLE
set table [open $::env(DELAY_TABLE) w]
puts $table "kind pin $first $second"
dict for {pin value} [dict get $figures $first clock] {
  puts $table "clock $pin $value [dict get $figures $second clock $pin]"
}
foreach kind {input output} {
  dict for {pin value} [dict get $figures $first $kind] {
    puts $table "$kind $pin [join $value ,] [join [dict get $figures $second $kind $pin] ,]"
  }
}
close $table

# SUMMARY
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [format "mean %+.1f median %+.1f least %+.1f most %+.1f" $mean \
    [lindex $sorted [expr {$count / 2}]] [lindex $sorted 0] [lindex $sorted end]]
}

foreach {kind index what} {input 0 "arrival max" input 1 "arrival min" input 2 "wire delay max"
                           output 0 "required max" output 1 "hold slack"} {
  set differences {}
  dict for {pin value} [dict get $figures $first $kind] {
    set other [lindex [dict get $figures $second $kind $pin] $index]
    lappend differences [expr {[lindex $value $index] - $other}]
  }
  puts "delay: bank ${kind}s, $what, $first less $second ([llength $differences] pins): [spread $differences] ps"
}
set differences {}
dict for {pin value} [dict get $figures $first clock] {
  lappend differences [expr {$value - [dict get $figures $second clock $pin]}]
}
puts "delay: bank clocks, arrival, $first less $second: [spread $differences] ps"
foreach side {max min} {
  foreach label $labels {
    lassign [dict get $figures $label worst $side] slack from to
    puts [format "delay: %s worst %s slack %.1f from %s to %s" $label $side $slack $from $to]
  }
}
