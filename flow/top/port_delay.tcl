# HOLD DELAY AT THE INPUT PINS
# An input pin's data reaches its registers no earlier than the top's mean clock arrival, and the registers
# behind the ingress's clock gates are clocked up to 25 ps after that mean, so most input paths miss hold
# before repair. The timing repair mends each register's path on its own, after the last gate before it: one
# st_data bit feeds the four ingress entries, and took four chains of delay cells (run top-31). Here each
# input that misses hold gets its delay once, behind the cell that its pin meets, where every register that it
# feeds shares it; the repair then mends what is left on each path. An input keeps a reserve of setup slack
# beyond the margin, since the probe addresses lost over 100 ps of setup from the placement to the global route.

# Worst hold and setup slack of the paths that start at a port, at a corner, in ps.
proc port_slack {port corner min_max} {
  set ends [find_timing_paths -from $port -path_delay $min_max -corner $corner]
  if {[llength $ends] == 0} {
    return ""
  }
  expr {[[lindex $ends 0] slack] * 1e12}
}

# The net behind the cell that an input pin meets, which feeds its registers.
proc input_fanout_net {port} {
  set net [$port getNet]
  set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[lindex $loads 0] getInst]
    return [[$output getFirstOutput] getNet]
  }
  return $net
}

# Pads every data input that misses the hold margin at either corner, in rounds, each round adding to an input
# the largest delay cell whose delay, at both corners, stays within what the input still misses.
# cell_delays: dict cell -> {slow ps fast ps}, delays with a light load (INPUT_DELAY_CELLS of the settings).
proc pad_inputs {hold_margin setup_margin cell_delays rounds skip} {
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set padded 0
    foreach port [$block getBTerms] {
      if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] in $skip} {
        continue
      }
      set name [$port getName]
      set sta_port [get_ports $name]
      set setup [port_slack $sta_port slow max]
      if {$setup eq ""} {
        continue
      }
      set need {}
      foreach corner {slow fast} {
        set slack [port_slack $sta_port $corner min]
        dict set need $corner [expr {$slack eq "" ? 0 : $hold_margin - $slack}]
      }
      set chosen ""
      set chosen_delay 0
      dict for {cell delays} $cell_delays {
        set fits [expr {[dict get $delays slow] <= [dict get $need slow] && [dict get $delays fast] <= [dict get $need fast]
          && [dict get $delays slow] <= $setup - $setup_margin - $::INPUT_DELAY_SETUP_RESERVE}]
        if {$fits && [dict get $delays fast] > $chosen_delay} {
          set chosen $cell
          set chosen_delay [dict get $delays fast]
        }
      }
      if {$chosen eq ""} {
        continue
      }
      insert_buffer -buffer_cell $chosen -net [get_nets [[input_fanout_net $port] getName]] \
        -buffer_name input_delay -net_name input_delay_net
      incr padded
    }
    incr total $padded
    estimate_parasitics -placement
    puts "ports: round $round of the input delay padded $padded inputs"
    if {$padded == 0} {
      break
    }
  }
  return $total
}
