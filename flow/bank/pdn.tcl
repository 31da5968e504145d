source [file dirname [info script]]/load.tcl
load_stage 2_scan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 follow the rows; M5 straps run north to south and M6 straps east to west. The M6
# straps are the block's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch $::env(PDN_M5_PITCH) -offset 1.2
# The rows stop short of the SRAM, past the last M5 pair of the pitch, where the hold cells of the SRAM inputs
# crowd. A pair of straps just inside the row ends feeds them, which halves the static drop there.
set block [ord::get_db_block]
set sram_x [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    micron [[$inst getBBox] xMin]
}] 0]
set row_end_offset [expr {$sram_x - $::env(SRAM_HALO) - [micron [[$block getCoreArea] xMin]]}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch $::env(PDN_M5_PITCH) \
    -offset [expr {$row_end_offset - $::env(PDN_ROW_END_INSET)}] -number_of_straps 2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch $::env(PDN_M6_PITCH) -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM
# Its supply pins are M4 bars across the whole macro; the M5 straps above it take them.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_pdn_$net.rpt
}
puts "Power: grid built and connected, M5 pitch $::env(PDN_M5_PITCH) um, M6 pitch $::env(PDN_M6_PITCH) um"
save_stage 3_pdn
