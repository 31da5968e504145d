source [file dirname [info script]]/load.tcl
set stage $::env(CHECK_STAGE)
set reports $::env(REPORTS_DIR)
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the SDC is repeated pattern by pattern; a pattern that finds no object is a fault.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set patterns {}
        set by_object 0
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                set by_object [expr {$by_object || $word eq "-of_objects"}]
                incr index
            } elseif {![string match -* $word]} {
                lappend patterns {*}$word
            }
        }
        if {!$by_object} {
            foreach pattern $patterns {
                if {![string match _*_p_* $pattern] && [llength [::sdc_COMMAND -quiet $pattern]] == 0} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [::sdc_COMMAND {*}$args]
    }]
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
foreach mode {shift func} {
    set ::env(MODE) $mode
    read_sdc $::env(SDC_FILE)
}
foreach query [lsort -unique $unmatched] {
    lappend failures "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# UNCONSTRAINED ENDPOINTS
# Timed in the functional mode, which was read last. In shift, clock gates held open by test_mode pass no
# edge in this timer, so their registers would read as unclocked here.
check_setup -verbose > $reports/${stage}_check_setup.rpt
set channel [open $reports/${stage}_check_setup.rpt]
set setup_report [string trim [read $channel]]
close $channel
if {$setup_report ne ""} {
    lappend failures "check_setup: [lindex [split $setup_report \n] 0] (see ${stage}_check_setup.rpt)"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    lappend failures "no macro in the design"
}
foreach inst $macros {
    set name [$inst getName]
    set box [[$inst getBBox] getBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $::env(SRAM_ORIENT)} {
        lappend failures "macro $name stands in [$inst getOrient], not $::env(SRAM_ORIENT)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [$box overlaps [[$other getBBox] getBox]]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        if {[[$row getBBox] overlaps $box]} {
            lappend failures "row [$row getName] runs under macro $name"
            break
        }
    }
    set west 0
    set east 0
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$pin getBBox]
        if {[$pin_box xMin] + [$pin_box xMax] < [$box xMin] + [$box xMax]} {
            incr west
        } else {
            incr east
        }
    }
    if {$east > 0 || [$box xMin] - [$core xMin] < [ord::microns_to_dbu 20]} {
        lappend failures "macro $name does not face the logic with its pins ($west west, $east east)"
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [$pin getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on $wanted"
        }
    }
}
# Before detailed placement the cells stand off the rows, so the grid is judged on its own.
set grid_options [expr {$::env(CHECK_LEGALIZED) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $reports/${stage}_grid_$net.rpt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# VERDICT
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 49] {
        puts "Check failed: $failure"
    }
    puts "Checks: [llength $failures] faults in $stage"
    exit 1
}
puts "Checks: $stage passes constraints, endpoints, macro placement and supplies"
