set previous 9_final
source flow/top/load.tcl
source flow/top/figures.tcl
set reports $::env(TOP_REPORTS)
set ::clock_tree_built 1

# SHIFT CONSTRAINTS
# This session reads the shift constraints. They hold test_mode high, and this timer then passes no clock edge
# through the gates, which would leave every register behind a gate untimed. test_mode is freed again, so that
# each gate passes the clock as in shift, while scan_en stays held at 1.
read_sdc $::env(TOP_SDC)
set_case_analysis 1 [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FINAL_DIR)/kalix_vwb.spef
}

# REPORTS
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/shift_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/shift_hold_$corner.rpt
  puts [format "shift %s: setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -violators > $reports/shift_limits.rpt
set channel [open $reports/shift_limits.rpt]
set violations [regexp -all -line {VIOLATED} [read $channel]]
close $channel
puts "shift: $violations pins over a limit of slew or capacitance"
test_slews shift {}
