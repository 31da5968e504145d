# SRAM CLOCK WINDOW
# The setup and hold windows of the SRAM's pins on a routed bank, with the final extraction: for each group of
# input pins the least setup slack at SS and the least hold slack at SS and FF, less the delay cells on the path,
# and the least setup slack of the paths that the SRAM's read data starts. An earlier SRAM clock moves the inputs'
# setup slack down and their hold slack up by the same amount, and the read data's setup slack up.
source [file dirname [info script]]/load.tcl
load_stage 9_final
set ::clock_tree_built 1
proc read_extraction {} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(WINDOW_SPEF) }
}
read_extraction
read_budgets read_extraction
set sram [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set sram_name [get_full_name $sram]

proc worst {pins min_max corner} {
    set ends [find_timing_paths -to $pins -path_delay $min_max -corner $corner -group_path_count 1000 -endpoint_path_count 1]
    set best ""
    foreach end $ends {
        set added 0.0
        set previous ""
        foreach point [$end points] {
            set pin [$point pin]
            if {$previous ne "" && [$pin is_driver] && ![sta::Pin_is_top_level_port $pin]
                && [string match HB* [get_property [get_cells -of_objects $pin] ref_name]]} {
                set added [expr {$added + ([$point arrival] - $previous) * 1e12}]
            }
            set previous [$point arrival]
        }
        set slack [expr {[$end slack] * 1e12 - ($min_max eq "min" ? $added : 0)}]
        if {$best eq "" || $slack < $best} {
            set best $slack
        }
    }
    return $best
}

foreach {group pattern} {address_control {addr_in* ce_in we_in} write_data wd_in*} {
    set pins [get_pins [lmap name $pattern { string cat $sram_name / $name }]]
    puts [format "Window: %-16s setup SS %6.1f ps, hold SS %6.1f ps, hold FF %6.1f ps (without delay cells)" $group \
        [worst $pins max slow] [worst $pins min slow] [worst $pins min fast]]
}
set read [get_pins $sram_name/rd_out*]
set ends [find_timing_paths -through $read -path_delay max -corner slow]
puts [format "Window: %-16s setup SS %6.1f ps" read_data [expr {[[lindex $ends 0] slack] * 1e12}]]
foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $sram_name/clk]}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts [format "Window: SRAM clock at %s %.1f ps" $corner [expr {($early + $late) / 2}]]
}
