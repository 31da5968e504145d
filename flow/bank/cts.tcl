source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
load_stage 6_place
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# SRAM CLOCK PIN
# The tree builder would give the SRAM a short tree of its own and clock it far ahead of the flops. Its
# clock pin is taken off the clock before the tree is built and hung on the register tree after it.
set sram [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set inst
}] 0]
set sram_clock [$sram findITerm clk]
$sram_clock disconnect

# CLOCK TREE
# Bounds of skew and leaf slew, in the form the router takes, come from the tool settings.
clock_tree_synthesis {*}[subst $::env(CTS_TOOL_ARGS)]
report_cts -out_file $reports/7_cts_tree.rpt

# The SRAM gets a copy of a leaf buffer of the ungated tree, driven from the same net as that leaf, so that
# it is clocked with the leaf's registers. Of the leaves near its pin, the one whose registers are clocked
# nearest the mean at the slow corner is copied.
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}

# Whether a cell of the tree reaches the clock port through buffers and inverters alone.
proc on_free_clock {inst} {
    while 1 {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set inst [$driver getInst]
    }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latency {}
dict for {pin time} [dict get [::clock_arrival::sinks [lindex [all_clocks] 0]] slow] {
    dict set latency [get_full_name $pin] $time
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]

lassign [center [$sram_clock getBBox]] pin_x pin_y
set reach [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH)]
set chosen NULL
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq "NULL"} {
        continue
    }
    set leaf [$driver getInst]
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach || ![regexp {^BUF} [[$leaf getMaster] getName]] || ![on_free_clock $leaf]} {
        continue
    }
    set times {}
    foreach pin [$net getITerms] {
        set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
        if {$pin ne $driver && [dict exists $latency $name]} {
            lappend times [dict get $latency $name]
        }
    }
    if {[llength $times] == 0} {
        continue
    }
    set offset [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - $mean)}]
    if {$chosen eq "NULL" || $offset < $best_offset} {
        set chosen $leaf
        set best_offset $offset
    }
}
if {$chosen eq "NULL"} {
    error "Clock: no leaf buffer of the ungated tree within $::env(SRAM_CLOCK_REACH) um of the SRAM clock pin"
}

# The copy's own delay and the wire to the SRAM's pin clocked it about 28 ps after the registers, which adds to
# the 50 ps hold of its inputs. The copy hangs SRAM_CLOCK_LEVELS buffers further up the chosen leaf's branch.
set source $chosen
for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set parent [net_driver [input_net $source]]
    if {$parent eq "NULL" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]
        || ![on_free_clock [$parent getInst]]} {
        error "Clock: the branch of [$chosen getName] has no buffer $::env(SRAM_CLOCK_LEVELS) levels up"
    }
    set source [$parent getInst]
}
$sram_clock connect [input_net $source]
insert_buffer -buffer_cell [[$chosen getMaster] getName] -load_pins [list [$sram getName]/clk] \
    -buffer_name sram_clock_buffer -net_name sram_clock \
    -location [list [micron [expr {$pin_x - [ord::microns_to_dbu 6]}]] [micron $pin_y]]
[$sram_clock getNet] setSigType CLOCK
puts [format "Clock: SRAM clock from a copy of %s, whose registers are %.1f ps from the mean, hung %d levels up at %s" \
    [$chosen getName] $best_offset $::env(SRAM_CLOCK_LEVELS) [$source getName]]


# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree, so neighbours in a chain often hang on different
# branches and their shift paths miss hold. Each chain keeps its flops and ports, and visits them leaf net by
# leaf net, keeping their order within each leaf. Buffers that placement put on a shift path
# are passed by and removed where nothing else reads them.
proc shift_source {pin} {
    set passed {}
    set net [$pin getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
            return [list $net $passed]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            error "Scan: a shift path runs through [$inst getName], which is no buffer"
        }
        lappend passed $inst
        set net [input_net $inst]
    }
}

proc remove_unread_cells {cells} {
    foreach inst $cells {
        set output [[$inst getFirstOutput] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}

proc nearest_member {insts port} {
    lassign [center [$port getBBox]] port_x port_y
    set best NULL
    foreach inst $insts {
        lassign [center [$inst getBBox]] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set chains $::env(SCAN_CHAINS)
set first $::env(SCAN_FIRST)
set listing [open $reports/7_cts_chains.txt w]
set moved 0
set passed_cells {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[[expr {$first + $chain}]\]"]
    set out_port [$block findBTerm "scan_out\[[expr {$first + $chain}]\]"]
    lassign [shift_source $out_port] net passed
    set members {}
    while {[lsearch -exact [$net getBTerms] $in_port] < 0} {
        set inst [[net_driver $net] getInst]
        set members [linsert $members 0 $inst]
        lappend passed_cells {*}$passed
        lassign [shift_source [$inst findITerm SI]] net passed
    }
    lappend passed_cells {*}$passed
    set leaves {}
    foreach inst $members {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Leaves in the order of falling clock arrival, so that each shift path between two leaves starts on the
    # later clock and needs no hold delay. Setup on these direct paths has the whole cycle less the skew.
    set arrivals {}
    dict for {leaf insts} $leaves {
        set times [lmap inst $insts {dict get $latency [string map {\\ ""} [$inst getName]]/CLK}]
        lappend arrivals [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    set order {}
    foreach pair [lsort -real -decreasing -index 1 $arrivals] {
        lappend order {*}[dict get $leaves [lindex $pair 0]]
    }

    # Chain ends at the ports. A chain of a west column began wherever its latest leaf lay, up to 180 um from
    # its scan pins, which the top's functional scan budget does not leave at 909 ps (run top-55: scan_in[43]
    # into u_bank3/scan_in[1] -27.6 ps, the bank's setup at that pin 62 ps against -86 ps for a chain that
    # began beside it). So the flop nearest each port takes that end of its chain, and the one shift path
    # into and out of the leaf order is left to the hold repair.
    set head [nearest_member $order $in_port]
    set order [linsert [lsearch -all -inline -not -exact $order $head] 0 $head]
    set tail [nearest_member [lrange $order 1 end] $out_port]
    set order [concat [lsearch -all -inline -not -exact $order $tail] [list $tail]]
    set net [$in_port getNet]
    set position 0
    foreach inst $order {
        if {$inst ne [lindex $members $position]} {
            incr moved
        }
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
        puts $listing "[expr {$first + $chain}] $position [$inst getName]"
        incr position
    }
    $out_port disconnect
    $out_port connect $net
}
close $listing
remove_unread_cells $passed_cells
puts "Scan: $moved places in the chains changed to follow the clock leaves"

# PORT BUFFERS
# Every port that switches meets buffers alone, so that the top sees one cell's pin at each port. Ports that
# placement left on logic, and the scan outputs that the new order moved, get a buffer of their own. An input's
# buffer is a delay cell, since nearly every input register needs some delay for the input minimum.
set port_buffers 0
foreach port [bare_ports] {
    if {[$port getIoType] eq "OUTPUT"} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports [$port getName]] \
            -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell $::env(INPUT_PORT_BUFFER) -net [get_nets [[$port getNet] getName]] \
            -buffer_name port_buffer -net_name port_net
    }
    incr port_buffers
}
puts "Ports: $port_buffers ports met logic and got a buffer"

# The repairs may not take a port's buffer away, as setup repair did on st_valid at 909 ps (run bank-51).
set port_cells 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getName] in $::env(CONSTANT_PORTS)} {
        continue
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_cells
        }
    }
}
puts "Ports: $port_cells port buffers kept through the repairs"

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_budgets {estimate_parasitics -placement}
report_clock_skew -digits 1
report_clock_latency -digits 1

# TIMING REPAIR
# Both corners are repaired in one session. Hold is mended with the HB delay cells, which the placement's
# list of barred cells leaves out.
unset_dont_use $::env(HOLD_CELLS)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
recover_power
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
