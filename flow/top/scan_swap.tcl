set previous 1_floorplan
source flow/top/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each plain flop of the top becomes the mux-D scan flop of the same drive and threshold (DFFHQN to SDFH, DFFLQN to
# SDFL). Both store the complement and drive QN, so the function is unchanged; SI is tied into a chain after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive threshold]} continue
  set excluded 0
  foreach pattern $SCAN_EXCLUDE {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
# CLOCK GATES
# Gates that synthesis inferred come with SE tied low; test_mode holds them open in shift, as it does the banks' gates.
set test_mode [[$block findBTerm test_mode] getNet]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
    if {[llength $drivers] != 1 || ![string match TIE* [[lindex $drivers 0] getName]]} continue
    $enable disconnect
  }
  $enable connect $test_mode
  incr opened
}

puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept out of the chains, $opened clock gates opened by test_mode"
foreach name $kept {
  puts "scan: kept out $name"
}

write_db $build/2_scan.odb
