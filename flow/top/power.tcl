set previous 2_scan
source flow/top/load.tcl
set geometry [top_geometry]

# SRAM SITES
# The SRAM's place inside a bank comes from the bank's own placed DEF, its size from the SRAM's LEF.
set bank_text [read [open $bank_def]]
if {![regexp {DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)} $bank_text -> bank_x bank_y]} {
  error "power: no DIEAREA in $bank_def"
}
regexp {UNITS DISTANCE MICRONS (\d+)} $bank_text -> bank_dbu
if {![regexp {\n\s*-\s+\S+\s+(fakeram\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $bank_text -> sram_master sram_x sram_y sram_orient]} {
  error "power: no placed SRAM in $bank_def"
}
set sram_lef [read [open $platform/lef/$sram_master.lef]]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $sram_lef -> sram_width sram_height
if {$sram_orient in {E W FE FW}} {
  lassign [list $sram_height $sram_width] sram_width sram_height
}
set sram_x [expr {$sram_x / double($bank_dbu)}]
set sram_y [expr {$sram_y / double($bank_dbu)}]
set bank_height [expr {$bank_y / double($bank_dbu)}]

set srams {}
foreach bank [concat [dict get $geometry south] [dict get $geometry north]] {
  lassign $bank name x_low y_low x_high y_high orient
  if {$orient eq "MX"} {
    set y [expr {$y_low + $bank_height - $sram_y - $sram_height}]
  } else {
    set y [expr {$y_low + $sram_y}]
  }
  lappend srams [list $name [expr {$x_low + $sram_x}] $y [expr {$x_low + $sram_x + $sram_width}] [expr {$y + $sram_height}]]
}

# BUMPS
# Each rail has a bump every BUMP_PITCH in x and y, VSS half a pitch east of VDD. The grid offset is the one that puts
# a VDD and a VSS bump centre inside every SRAM with the widest margin, since the SRAMs draw most of the current.
set half [expr {$BUMP_PITCH / 2}]
proc margin_in {low high pitch offset} {
  set best -1e9
  set first [expr {ceil(($low - $offset) / $pitch) * $pitch + $offset}]
  for {set site $first} {$site <= $high} {set site [expr {$site + $pitch}]} {
    set best [expr {max($best, min($site - $low, $high - $site))}]
  }
  return $best
}
set best_margin -1e9
for {set step 0} {$step < 625} {incr step} {
  set x_offset [expr {$step * 0.08}]
  set margin 1e9
  foreach sram $srams {
    lassign $sram name x_low y_low x_high y_high
    set margin [expr {min($margin, [margin_in $x_low $x_high $BUMP_PITCH $x_offset], [margin_in $x_low $x_high $BUMP_PITCH [expr {$x_offset + $half}]])}]
  }
  if {$margin > $best_margin} {
    set best_margin $margin
    set bump_x $x_offset
  }
}
set best_y_margin -1e9
for {set step 0} {$step < 625} {incr step} {
  set y_offset [expr {$step * 0.08}]
  set margin 1e9
  foreach sram $srams {
    lassign $sram name x_low y_low x_high y_high
    set margin [expr {min($margin, [margin_in $y_low $y_high $BUMP_PITCH $y_offset])}]
  }
  if {$margin > $best_y_margin} {
    set best_y_margin $margin
    set bump_y $y_offset
  }
}
if {$best_margin < 0 || $best_y_margin < 0} {
  error "power: no bump grid offset puts a VDD and a VSS bump over every SRAM (margins $best_margin, $best_y_margin um)"
}
puts [format "power: bump grid offset (%.2f, %.2f) um, least SRAM margin %.2f um in x and %.2f um in y" $bump_x $bump_y $best_margin $best_y_margin]

lassign [dict get $geometry die] die_x_low die_y_low die_x_high die_y_high
set bumps {}
for {set y $bump_y} {$y < $die_y_high} {set y [expr {$y + $BUMP_PITCH}]} {
  for {set x $bump_x} {$x < $die_x_high} {set x [expr {$x + $BUMP_PITCH}]} {
    lappend bumps [list VDD $x $y]
    if {$x + $half < $die_x_high} {
      lappend bumps [list VSS [expr {$x + $half}] $y]
    }
  }
}
set listing [open $build/bumps.csv w]
puts $listing "net,x,y,pad"
foreach bump $bumps {
  puts $listing [format "%s,%.3f,%.3f,%.1f" {*}$bump $BUMP_PAD]
}
close $listing

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL AND MESH GRID
# M9 and M8 straps repeat every fifth of a bump pitch, VSS half a strap pitch after VDD, so each bump of either rail
# lands on a strap of its own net.
set strap_pitch [expr {$BUMP_PITCH / 5}]
set strap_gap [expr {$strap_pitch / 2 - $M9_STRAP_WIDTH}]
# A stripe's offset places its centre line, so each strap is centred on its bumps and covers their pins.
set m9_offset [expr {fmod($bump_x, $strap_pitch)}]
set m8_offset [expr {fmod($bump_y, $strap_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 strap pairs keep clear of the banks' port edges, so that the pins on M5 can turn onto M6 there. A pair
# across the south banks' edge sent those pins down to M4, where the router left end-of-line faults.
set m6_pitch 5.4
set m6_span [expr {0.288 + 0.096 + 0.288}]
set port_edges [list [lindex [dict get $geometry spine] 0] [lindex [dict get $geometry spine] 1]]
set best_clearance -1
for {set step 0} {$step < 84} {incr step} {
  set low [expr {0.2 + $step * 0.064}]
  set clearance 1e9
  foreach edge $port_edges {
    set from_low [expr {fmod($edge - $low + 100 * $m6_pitch, $m6_pitch)}]
    set clearance [expr {min($clearance, $from_low - $m6_span, $m6_pitch - $from_low)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set m6_offset [expr {$low + 0.144}]
  }
}
puts [format "power: M6 straps at offset %.3f um, %.2f um clear of the banks' port edges" $m6_offset $best_clearance]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $M7_STRAP_WIDTH -spacing [expr {$M7_STRAP_PITCH / 2 - $M7_STRAP_WIDTH}] -pitch $M7_STRAP_PITCH -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $M8_STRAP_WIDTH -spacing $strap_gap -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $M9_STRAP_WIDTH -spacing $strap_gap -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches widened from the default to meet the via spacing rules above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The banks bring VDD and VSS out on M6; the mesh's M7 straps cross them.
set bank_master [[[ord::get_db_block] findInst [lindex [dict get $geometry south] 0 0]] getMaster]
define_pdn_grid -name bank -voltage_domains CORE -macro -cells [$bank_master getName]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# BUMP PINS
# The supply ports are the bump sites: on the M9 strap under each bump, a pin as long as the pad. They replace
# the grid's pins at the die edge, so that the supply enters where the bumps are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[[ord::get_db] getTech] findLayer $TOP_SUPPLY_LAYER]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
}
foreach bump $bumps {
  lassign $bump net_name x y
  set bpin [odb::dbBPin_create [lindex [[$block findNet $net_name] getBTerms] 0]]
  odb::dbBox_create $bpin $top_layer \
    [expr {round(($x - $M9_STRAP_WIDTH / 2) * $dbu)}] [expr {round(max($y - $BUMP_PAD / 2, $die_y_low) * $dbu)}] \
    [expr {round(($x + $M9_STRAP_WIDTH / 2) * $dbu)}] [expr {round(min($y + $BUMP_PAD / 2, $die_y_high) * $dbu)}]
  $bpin setPlacementStatus FIRM
}
puts "power: [llength $bumps] bump pins on $TOP_SUPPLY_LAYER"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_power.odb
write_def $build/3_power.def
