source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
load_stage 8_route
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
unset_dont_use $::env(HOLD_CELLS)

# EXTRACTED TIMING
# Hold of a few paths falls by up to 18 ps from the global route to the extracted wires, so the last repair
# reads the extraction.
source [file dirname [info script]]/../extract.tcl
set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
extract_def $::env(RESULTS_DIR)/8_route.def $reports/9_eco_before.spef $lefs
proc read_extraction {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_budgets {read_extraction $reports/9_eco_before.spef}
puts [format "ECO: extracted hold WNS %.1f ps (slow), %.1f ps (fast)" \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# HOLD REPAIR
# Cells already placed are locked, so that only the new hold cells move. Nets whose pins changed lose their
# wires and are routed again.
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
remove_fillers
set before [net_pins $block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# A delay cell that lands far from an SRAM input drives a long wire, and its slew crossed the Liberty limit.
# The delay cells are barred again first, or the repair takes one of them as the buffer (run bank-28).
set_dont_use $::env(HOLD_CELLS)
repair_design
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
set rerouted 0
dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
global_route -end_incremental
puts "ECO: $rerouted nets routed again"

# FILL AND ROUTE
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
save_stage 9_eco
