source [file dirname [info script]]/../flow/bank/load.tcl
source [file dirname [info script]]/../flow/extract.tcl
source $::env(ECO_HOOK)
set reports $::env(REPORTS_DIR)
set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]

# START
# Release 1.2's routed bank, timed on the sign-off's extraction of its final DEF.
set ::env(RESULTS_DIR) $::env(ECO_START_DIR)
load_stage 9_final
set ::env(RESULTS_DIR) $::env(ECO_RESULTS_DIR)
set block [ord::get_db_block]
read_budgets {foreach corner {slow fast} {read_spef -corner $corner $::env(ECO_START_SPEF)}}
set start_setup [worst_slack -max -corner slow]
set start_hold_slow [worst_slack -min -corner slow]
set start_hold_fast [worst_slack -min -corner fast]
puts [format "ECO: start setup %.1f ps (slow), hold %.1f ps (slow), %.1f ps (fast)" \
    $start_setup $start_hold_slow $start_hold_fast]

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap pin [$net getITerms] {
            set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }]]
    }
    return $pins
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [net_pins $block]

# NETLIST CHANGE
eco_open
set changed_nets [eco_take_netlist $::env(ECO_TARGET)]
puts "ECO: $changed_nets nets take other pins"
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}

# PLACEMENT
# Start cells are fixed and kept from repair. Fill gives way only within ECO_FILL_REACH of a new cell, which
# the netlist change put next to the logic that it joins.
set reach [expr {int($::env(ECO_FILL_REACH) * [$block getDbUnitsPerMicron])}]
set boxes [lmap inst $new_cells {
    lassign [$inst getLocation] x y
    list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
}]
set fixed {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        continue
    }
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set near 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set near 1
                break
            }
        }
        if {$near} {
            continue
        }
    } else {
        set_dont_touch $inst
    }
    $inst setPlacementStatus FIRM
    lappend fixed $inst
}
set result [eco_place_and_route]
puts "ECO: placed [llength $new_cells] new cells, $result"

# REPAIR
# The new cells come at the smallest sizes, and the path from the drain registers to the SRAM's address crossed
# the clock by 129 ps before repair (global route). Only new cells are sized or buffered. Hold is padded only
# where it fails: the router's own margin for coupling would pad some 2,000 ends of the start.
read_budgets {estimate_parasitics -global_routing}
puts [format "ECO: before repair setup %.1f ps (slow), hold %.1f ps (slow), %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
set_dont_use $::env(HOLD_CELLS)
set result [eco_place_and_route]
puts "ECO: repaired and placed, $result"
read_budgets {estimate_parasitics -global_routing}
puts [format "ECO: global route setup %.1f ps (slow), hold %.1f ps (slow), %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# ROUTE
foreach inst $fixed {
    $inst setPlacementStatus PLACED
    unset_dont_touch $inst
}
set rerouted {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $reports/9_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
detailed_route -check_only -output_drc $reports/9_eco_drc_check.rpt
set channel [open $reports/9_eco_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "ECO: $violations router violations"
if {$violations > 0} {
    error "ECO: the router left $violations violations"
}
save_stage 9_eco

# RECORD
# Cells added, removed, resized and moved against the start, and the nets whose pins changed.
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
        lappend added "$name $master"
        continue
    }
    lassign [dict get $start_cells $name] start_master location orient
    if {$start_master ne $master} {
        lappend resized "$name $start_master $master"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved "$name $master"
    }
}
set removed {}
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name [lindex $cell 0]"
    }
}
set channel [open $reports/9_eco_changes.txt w]
foreach {kind list} [list added $added removed $removed resized $resized moved $moved rerouted $rerouted] {
    puts $channel "$kind [llength $list]"
    foreach line $list {
        puts $channel "  $line"
    }
}
close $channel
set logic_added [llength [lsearch -all -inline -not $added {FILLER*}]]
set logic_removed [llength [lsearch -all -inline -not $removed {FILLER*}]]
puts "ECO: cells added $logic_added (and [expr {[llength $added] - $logic_added}] fill), removed $logic_removed\
    (and [expr {[llength $removed] - $logic_removed}] fill), resized [llength $resized], moved [llength $moved],\
    nets rerouted [llength $rerouted]"
