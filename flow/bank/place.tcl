source [file dirname [info script]]/load.tcl
load_stage 5_stitch

# PLACEMENT
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose
optimize_mirroring

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_limits.rpt
report_design_area

# CELL COUNTS
set cells 0
set slvt 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master eq $::env(TAP_CELL_NAME)} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[regexp {^(BUF|HB|TIE)} $master]} {
        incr buffers
    }
}
puts [format "Placement: %d cells without taps and SRAM, %d buffers and ties, SLVT %d (%.1f%%)" \
    $cells $buffers $slvt [expr {100.0 * $slvt / $cells}]]

# SCAN ENABLE TREE
proc buffer_tree {net depth} {
    set buffers 0
    set deepest $depth
    set sinks 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]} {
            lassign [buffer_tree [[$inst getFirstOutput] getNet] [expr {$depth + 1}]] more level count
            incr buffers [expr {$more + 1}]
            set deepest [expr {max($deepest, $level)}]
            incr sinks $count
        } else {
            incr sinks
        }
    }
    list $buffers $deepest $sinks
}
lassign [buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet] 0] buffers levels sinks
puts "Placement: scan_en reaches $sinks pins through $buffers buffers in $levels levels"

# SLACK
puts [format "Placement: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

save_stage 6_place
