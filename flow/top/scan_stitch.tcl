# The top's own chains, stitched by place: scan_in and scan_out bits after the banks' ones, one clock domain each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port that clocks a register, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk ring_clk}} {
    error "scan: [$inst getName] is clocked from '$root', neither clk nor ring_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}

set scan_bits 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr scan_bits
  }
}
set first_bit [expr {$scan_bits - $TOP_CHAINS}]
set chain_bits [dict create clk {} ring_clk {}]
for {set offset 0} {$offset < $TOP_CHAINS} {incr offset} {
  set domain [expr {$offset < $TOP_CHAINS - $RING_CHAINS ? "clk" : "ring_clk"}]
  dict lappend chain_bits $domain [expr {$first_bit + $offset}]
}

# STITCHING
# A domain's registers are cut into as many strips as it has chains, west to east, of equal count. Each chain runs
# south along the west half of its strip and back north along the east half, so that both its ends lie to the north,
# the side of the scan ports.
set report [open $build/scan_chains.txt w]
dict for {domain members} $flops {
  set bits [dict get $chain_bits $domain]
  set count [llength $members]
  set length [expr {int(ceil($count / double([llength $bits])))}]
  # A chain over the limit is stitched all the same, so that placement and timing go on; the floorplan check fails it.
  if {$length > $SCAN_CHAIN_MAX_FLOPS} {
    puts "scan: WARNING $domain has $count registers for [llength $bits] chains, $length a chain, over $SCAN_CHAIN_MAX_FLOPS"
  }
  set by_x [lsort -integer -index 1 $members]
  set chains {}
  foreach bit $bits {
    set strip [lrange $by_x 0 $length-1]
    set by_x [lrange $by_x $length end]
    set middle [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 $middle-1]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $middle end]]
    lappend chains [concat $down $up]
  }
  foreach bit $bits chain $chains {
    foreach pattern $SCAN_NOT_LAST {
      if {[string match $pattern [[lindex $chain end 0] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      }
    }
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    foreach member $chain {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $output connect $net
      }
    }

    # The RTL ties the scan output low: the last register drives the port instead, and the tie's buffer goes.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    set drivers [lmap iterm [$old_net getITerms] { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]} }]
    if {[llength [$old_net getITerms]] == [llength $drivers] && [llength [$old_net getBTerms]] == 0} {
      foreach iterm $drivers {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
    puts $report "chain $bit $domain [llength $chain] [lmap member $chain { [lindex $member 0] getName }]"
    puts "scan: chain $bit ($domain) has [llength $chain] registers"
  }
}
close $report
