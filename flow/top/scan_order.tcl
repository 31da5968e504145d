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

# CLOCK TREE ORDER
# A shift path between two leaves is timed with the derates on every buffer that the leaves do not share, about
# 25 ps at FF under leaves 250 ps deep, so in release 1.0 the top's shift paths took 1,569 delay cells. Leaves
# are therefore visited in the order of a walk down the tree, so that neighbouring leaves hang on one buffer, and
# among the children of a buffer the latest clocked comes first, since a shift path that starts on a later clock
# needs no delay.
proc clock_parent {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set clock_pin [$inst findITerm CLK]
  set input [expr {$clock_pin ne "NULL" ? [$clock_pin getNet] : [input_net $inst]}]
  if {$input eq "NULL"} {
    return ""
  }
  return $input
}

set leaf_arrival {}
dict for {pin time} [dict get [::clock_arrival::sinks clk] fast] {
  set name [get_full_name $pin]
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL" || [set clock_pin [$inst findITerm CLK]] eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  dict lappend leaf_arrival [[$clock_pin getNet] getName] $time
}
set children {}
set subtree_times {}
dict for {leaf times} $leaf_arrival {
  set net [$block findNet $leaf]
  set visited {}
  while {$net ne "" && [$net getName] ni $visited} {
    lappend visited [$net getName]
    dict lappend subtree_times [$net getName] {*}$times
    set parent [clock_parent $net]
    if {$parent ne ""} {
      set key [$parent getName]
      if {![dict exists $children $key] || [lsearch -exact [dict get $children $key] [$net getName]] < 0} {
        dict lappend children $key [$net getName]
      }
    }
    set net $parent
  }
}
proc mean_time {name} {
  set times [dict get $::subtree_times $name]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc tree_order {name} {
  set order {}
  if {[dict exists $::leaf_arrival $name]} {
    lappend order $name
  }
  if {[dict exists $::children $name]} {
    set ranked [lmap child [dict get $::children $name] { list $child [mean_time $child] }]
    foreach pair [lsort -real -decreasing -index 1 $ranked] {
      lappend order {*}[tree_order [lindex $pair 0]]
    }
  }
  return $order
}
set roots [lmap name [dict keys $children] { expr {[clock_parent [$block findNet $name]] eq "" ? $name : [continue]} }]
set leaf_rank {}
set rank 0
foreach root $roots {
  foreach leaf [tree_order $root] {
    dict set leaf_rank $leaf [incr rank]
  }
}

# NEW ORDER
# Each chain keeps its flops and ports and takes its leaf nets in the order of the walk down the tree, leaves of
# another clock last. A synchronizer's first stage that would end a chain goes to its head instead.
set listing [open $::env(TOP_REPORTS)/6_cts_chains.txt w]
set moved 0
set ordered {}
foreach members $chains bit $bits {
  set leaves {}
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked [lmap leaf [dict keys $leaves] { list $leaf [expr {[dict exists $leaf_rank $leaf] ? [dict get $leaf_rank $leaf] : 1e9}] }]
  set order {}
  foreach pair [lsort -integer -index 1 [lmap item $ranked { list [lindex $item 0] [expr {int([lindex $item 1])}] }]] {
    lappend order {*}[dict get $leaves [lindex $pair 0]]
  }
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
