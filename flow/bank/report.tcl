# PORTS ON LOGIC
# The ports that switch and meet a cell other than a buffer: the sign-off wants a buffer at each.
proc bare_ports {} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $::env(CONSTANT_PORTS)} {
            continue
        }
        set outward [expr {[$port getIoType] eq "OUTPUT"}]
        foreach pin [$net getITerms] {
            if {$outward == [$pin isOutputSignal]
                && ![regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
                lappend found $port
                break
            }
        }
    }
    return $found
}

# STAGE REPORTS
# Paths, limits, skew and figures of a stage at each corner of the session, and its cell counts.
proc report_stage {stage} {
    set reports $::env(REPORTS_DIR)
    set corners [lmap scene [sta::scenes] {$scene name}]
    foreach corner $corners {
        report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > $reports/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/${stage}_hold_$corner.rpt
        report_clock_skew -corner $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    report_design_area
    puts "Stage $stage: [llength [bare_ports]] ports meet logic with no buffer"

    set cells 0
    set slvt 0
    set buffers 0
    set clock_cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
            || [string match DECAP* $name]} {
            continue
        }
        incr cells
        set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {[regexp {^(BUF|HB|TIE)} $name]} {
            incr buffers
        }
        if {[[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK" && ![string match ICG* $name]} {
            incr clock_cells
        }
    }
    puts [format "Stage %s: %d cells without taps, fill and SRAM, %.1f um2, %d buffers and ties, %d clock buffers, SLVT %d (%.1f%%)" \
        $stage $cells $area $buffers $clock_cells $slvt [expr {100.0 * $slvt / $cells}]]
    # The sign-off holds registers at ports to the mean clock arrival of the registers, macros left out; here
    # every register is held to it.
    set arrivals [::clock_arrival::sinks [lindex [all_clocks] 0]]
    foreach corner $corners {
        set spread "none"
        if {[dict exists $arrivals $corner]} {
            set times {}
            dict for {pin time} [dict get $arrivals $corner] {
                if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(SRAM_MASTER)} {
                    lappend times $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set spread [format "latency %.1f ps, registers %.1f to %.1f ps from the mean" $mean \
                [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
            set sram [get_pins -quiet -of_objects [get_cells -hier -filter "ref_name == $::env(SRAM_MASTER)"] -filter "name == clk"]
            foreach pin $sram {
                with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
                if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    append spread [format ", SRAM %+.1f ps" [expr {($early + $late) / 2 - $mean}]]
                }
            }
        }
        puts [format "Stage %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps; %s" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $spread]
    }
}
