# DELAY-CELL CENSUS
# Every hold delay cell of a routed level, with the path that it serves: the worst hold path through it at
# each corner, its start and end, the clock arrival at launch and capture, the hold time and what the delay
# cells on that path add. One line per cell into CENSUS_OUT (tab-separated), with the level's port buffers and
# clock buffers after them. Runs on the final database and the final extraction of the level, with the
# budgets read again after the extraction, as the sign-off reads them. Summed by flow/census.py.
#   CENSUS_LEVEL   bank or top
#   CENSUS_SPEF    the level's final extraction
#   CENSUS_OUT     the table to write
set level $::env(CENSUS_LEVEL)
set spef $::env(CENSUS_SPEF)
if {$level eq "bank"} {
    source flow/bank/load.tcl
    load_stage 9_final
    set ::clock_tree_built 1
    proc read_extraction {} {
        foreach corner {slow fast} { read_spef -corner $corner $::spef }
    }
    read_extraction
    read_budgets read_extraction
    set macro_master $::env(SRAM_MASTER)
} elseif {$level eq "top"} {
    set previous 9_final
    source flow/top/load.tcl
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    set macro_master vwb_bank
} else {
    error "Census: CENSUS_LEVEL is bank or top, not $level"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}

# The clock arrival at every register and macro clock pin, by corner.
set latency {}
foreach corner {slow fast} {
    dict for {pin time} [dict get [::clock_arrival::sinks [lindex [all_clocks] 0]] $corner] {
        dict set latency $corner [get_full_name $pin] $time
    }
}

proc is_delay_cell {name} { string match HB* $name }

# The class of a path, from its start and end.
proc path_class {start end} {
    global level macro_master
    set start_port [expr {[llength [get_ports -quiet $start]] > 0}]
    set end_port [expr {[llength [get_ports -quiet $end]] > 0}]
    set end_pin [lindex [split $end /] end]
    set end_master ""
    set start_master ""
    if {!$end_port} {
        set end_master [get_property [get_cells -of_objects [get_pins $end]] ref_name]
    }
    if {!$start_port} {
        set start_master [get_property [get_cells -of_objects [get_pins $start]] ref_name]
    }
    if {$end_pin eq "SI" || [string match scan_* $start] || [string match scan_* $end]} {
        return shift
    }
    if {$level eq "bank"} {
        if {$end_master eq $macro_master} {
            switch -glob $end_pin {
                wd_in* { return sram_write_data }
                w_mask_in* { return sram_write_mask }
                default { return sram_address_control }
            }
        }
        if {$start_port} { return input_register }
        if {$end_port} { return output_port }
        return other
    }
    if {$end_master eq $macro_master} { return bank_input }
    if {$start_master eq $macro_master} { return register_fed_by_bank }
    if {$start_port} { return top_input }
    if {$end_port} { return top_output }
    return other
}

proc clock_pin_of {pin} {
    # The clock pin of the register or macro that a data pin belongs to.
    set cell [get_cells -of_objects [get_pins $pin]]
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate is_clock]} {
            return [get_full_name $candidate]
        }
    }
    return ""
}

proc window {through corner} {
    global latency
    set ends [find_timing_paths -path_delay min -through $through -corner $corner]
    if {[llength $ends] == 0} {
        return [list - - - - - - - -]
    }
    set end [lindex $ends 0]
    set start_pin [get_full_name [$end startpoint]]
    set end_pin [get_full_name [$end pin]]
    set launch -
    set clock_pin [expr {[llength [get_ports -quiet $start_pin]] ? "" : [clock_pin_of $start_pin]}]
    if {$clock_pin ne "" && [dict exists $latency $corner $clock_pin]} {
        set launch [format %.1f [dict get $latency $corner $clock_pin]]
    }
    set capture [format %.1f [expr {[$end target_clk_arrival] * 1e12}]]
    set hold [format %.1f [expr {[$end margin] * 1e12}]]
    set slack [format %.1f [expr {[$end slack] * 1e12}]]
    set added 0.0
    set previous_arrival ""
    foreach point [$end points] {
        set pin [$point pin]
        set arrival [$point arrival]
        if {[$pin is_driver] && [sta::Pin_is_top_level_port $pin] == 0} {
            set inst_name [get_full_name [get_cells -of_objects $pin]]
            if {[is_delay_cell [get_property [get_cells $inst_name] ref_name]] && $previous_arrival ne ""} {
                set added [expr {$added + ($arrival - $previous_arrival) * 1e12}]
            }
        }
        set previous_arrival $arrival
    }
    return [list $start_pin $end_pin $launch $capture $hold $slack [format %.1f $added] [path_class $start_pin $end_pin]]
}

set out [open $::env(CENSUS_OUT) w]
puts $out [join {kind instance master area class start end fast_launch fast_capture fast_hold fast_slack fast_added slow_launch slow_capture slow_hold slow_slack slow_added} \t]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[is_delay_cell $master]} {
        set kind delay
    } elseif {[string match port_buffer* $name]} {
        set kind port_buffer
    } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"
              && [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK" && ![string match ICG* $master]} {
        set kind clock_buffer
    } else {
        continue
    }
    set row [list $kind $name $master [format %.4f [area $inst]]]
    if {$kind eq "delay"} {
        set through [get_pins -of_objects [get_cells [string map {\\ ""} $name]] -filter "direction == output"]
        lassign [window $through fast] start end launch capture hold slack added class
        lassign [window $through slow] - - slaunch scapture shold sslack sadded sclass
        if {$class eq "-"} { set class $sclass }
        lappend row $class $start $end $launch $capture $hold $slack $added $slaunch $scapture $shold $sslack $sadded
    } else {
        lappend row - - - - - - - - - - - - -
    }
    puts $out [join $row \t]
}
close $out
puts "Census: written $::env(CENSUS_OUT)"
