# The top's chains visit their flops leaf net by leaf net, so that neighbours in a chain share a clock leaf.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

# The net of the flop output that feeds a scan input, and the buffers passed on the way.
proc shift_source {pin} {
  set passed {}
  set net [$pin getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      return [list $net $passed]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      error "scan: a shift path runs through [$inst getName], which is no buffer"
    }
    lappend passed $inst
    set net [input_net $inst]
  }
}

# Flops of a chain from its scan input to its scan output.
proc chain_members {block bit} {
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  lassign [shift_source $out_port] net passed
  set members {}
  while {[lsearch -exact [$net getBTerms] $in_port] < 0} {
    set inst [[net_driver $net] getInst]
    set members [linsert $members 0 $inst]
    lassign [shift_source [$inst findITerm SI]] net more
    lappend passed {*}$more
  }
  return [list $members $passed]
}

# Clock skew between neighbours at the fast corner: later capture than launch is what shift hold pays for.
proc neighbour_skew {chains label} {
  set latency {}
  foreach clock {clk ring_clk} {
    set found [::clock_arrival::sinks $clock]
    if {[dict exists $found fast]} {
      dict for {pin time} [dict get $found fast] {
        dict set latency [get_full_name $pin] $time
      }
    }
  }
  set pairs 0
  set apart 0
  set late 0
  set worst 0.0
  foreach chain $chains {
    foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
      set from [string map {\\ {}} [$launch getName]]/CLK
      set to [string map {\\ {}} [$capture getName]]/CLK
      if {![dict exists $latency $from] || ![dict exists $latency $to]} continue
      set skew [expr {[dict get $latency $to] - [dict get $latency $from]}]
      incr pairs
      if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
        incr apart
      }
      if {$skew > $::SCAN_NEIGHBOUR_SKEW} {
        incr late
      }
      set worst [expr {max($worst, $skew)}]
    }
  }
  puts [format "scan: %s, %d of %d neighbours on different clock leaves, %d captured over %.0f ps after their launch\
    at the fast corner, at most %.1f ps" $label $apart $pairs $late $::SCAN_NEIGHBOUR_SKEW $worst]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scan_bits [llength [lmap bterm [$block getBTerms] { expr {[string match {scan_in\[*\]} [$bterm getName]] ? 1 : [continue]} }]]
set first_bit [expr {$scan_bits - $TOP_CHAINS}]
set bits {}
set chains {}
set passed_cells {}
for {set bit $first_bit} {$bit < $scan_bits} {incr bit} {
  lassign [chain_members $block $bit] members passed
  lappend bits $bit
  lappend chains $members
  lappend passed_cells {*}$passed
}
neighbour_skew $chains "stitched by place"

# NEW ORDER
# Each chain keeps its flops and ports and takes its leaf nets in the order in which it first reached them. A
# synchronizer's first stage that would end a chain goes to its head instead.
set listing [open $::env(TOP_REPORTS)/6_cts_chains.txt w]
set moved 0
set ordered {}
foreach members $chains bit $bits {
  set leaves {}
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $leaves]]
  foreach pattern $SCAN_NOT_LAST {
    if {[string match $pattern [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
  }
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set position 0
  foreach inst $order {
    if {$inst ne [lindex $members $position]} {
      incr moved
    }
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
    puts $listing "$bit $position [$inst getName]"
    incr position
  }
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  $out_port disconnect
  $out_port connect $net
  lappend ordered $order
}
close $listing

# Buffers that were passed on the old shift paths go where nothing else reads them, those that fed only such
# buffers included.
set passed_cells [lsort -unique $passed_cells]
set removed 1
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $passed_cells {
    set output [[$inst getFirstOutput] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    } else {
      lappend kept $inst
    }
  }
  set passed_cells $kept
}
puts "scan: $moved places in the top's chains changed to follow the clock leaves"
neighbour_skew $ordered "ordered by clock leaf"
