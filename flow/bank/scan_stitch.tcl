source [file dirname [info script]]/load.tcl
load_stage 4_global_place
set block [ord::get_db_block]

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        set center [[$inst getBBox] getBox]
        lappend flops [list $inst [expr {([$center xMin] + [$center xMax]) / 2}] \
            [expr {([$center yMin] + [$center yMax]) / 2}]]
    }
}
set chains $::env(SCAN_CHAINS)
set count [llength $flops]
if {$count > $chains * $::env(SCAN_CHAIN_MAX)} {
    error "Scan: $count flops do not fit $chains chains of $::env(SCAN_CHAIN_MAX)"
}

# CHAINS
# The flops are cut into SCAN_CHAINS columns of equal count from west to east. Each chain runs south
# along the west half of its column and back north along the east half, so that both of its ends lie
# near the north edge, where the scan ports are.
set by_x [lsort -integer -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set column [lrange $by_x $first $last]
    set middle [expr {[llength $column] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$middle - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $column $middle end]]
    lappend order [lmap flop [concat $down $up] {lindex $flop 0}]
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Cells left without a reader (the tie and its port buffers) go, back to the first cell that is read.
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver [net_driver $net]
    foreach pin [$net getITerms] {
        if {$pin ne $driver} {
            return
        }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set outputs [lsearch -all [lmap pin [$inst getITerms] {$pin isOutputSignal}] 1]
        if {[[$inst getMaster] isSequential] || [llength $outputs] > 1} {
            return
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread $input
    }
}

# Chain i runs from scan_in[SCAN_FIRST + i] to scan_out[SCAN_FIRST + i].
set first $::env(SCAN_FIRST)
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach name [list "scan_in\[[expr {$first + $chain}]\]" "scan_out\[[expr {$first + $chain}]\]"] {
        if {[$block findBTerm $name] eq "NULL"} {
            error "Scan: no port $name for chain $chain"
        }
    }
}
set longest 0
set listing [open $::env(REPORTS_DIR)/5_stitch_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set longest [expr {max($longest, [llength $members])}]
    set port [$block findBTerm "scan_in\[[expr {$first + $chain}]\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$port getName]]
        $port connect $previous
    }
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
        puts $listing "[expr {$first + $chain}] $position [$inst getName]"
        incr position
    }

    # The RTL ties the scan output low; the last flop drives the port instead.
    set port [$block findBTerm "scan_out\[[expr {$first + $chain}]\]"]
    set tied [$port getNet]
    $port disconnect
    remove_unread $tied
    $port connect $previous
}
close $listing
puts "Scan: $count flops in $chains chains, the longest of $longest"

save_stage 5_stitch
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/5_stitch.v

# The equivalence check compares the function with scan off and the RTL has no scan outputs, so it gets
# a copy of the netlist without them.
foreach port [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/5_stitch_no_scan_out.v
