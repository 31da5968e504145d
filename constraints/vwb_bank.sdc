source /opt/signoff/sdc.tcl

# MODE
# func or shift, from a variable of the session or the environment.
if {![info exists MODE]} {
    set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}

# CLOCK
# Times are in ps and loads in fF, the units of the kit's libraries.
# One core cycle of the 1.1 GHz grade; the functional scan budgets below follow it.
set core_period 909
if {$MODE eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# TEST CONTROLS
if {$MODE eq "shift"} {
    # Shifting: every scan flop takes SI.
    set_case_analysis 1 [get_ports scan_en]
    # Shifting: test_mode holds every clock gate open through its SE pin.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # In use test_mode is low. scan_en stays free, so that the layout times the shift paths at this clock
    # and repairs their hold.
    set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Inputs come from a top register beside the bank, outputs go to the spine. Budgets count from the mean
# clock arrival at the bank's registers, and hold for every copy in the top (specification, section Partition
# port budgets).
set outside [at_mean_arrival clk]
set input_max 655
set input_min 20
set output_max 620
set output_min -25

# RESET
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# SCAN
# The scan ports switch only while shifting, at a tenth of the functional clock. The functional mode times them
# at the core clock only so that the layout repairs hold on the shift paths, so they keep a budget of half the
# core cycle and scan_en gets no fast tree across 5,400 flops.
set scan_input_max [expr {0.5 * $core_period}]
set scan_output_max [expr {0.5 * $core_period}]
set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# STORE
set store_in [get_ports {st_valid st_tag[*] st_seq[*] st_data[*]}]
set store_out [get_ports {st_credit st_free}]
set_input_delay {*}$outside -max $input_max $store_in
set_input_delay {*}$outside -min $input_min $store_in
set_output_delay {*}$outside -max $output_max $store_out
set_output_delay {*}$outside -min $output_min $store_out

# PROBE
set probe_in [get_ports {pr_valid pr_tag[*] pr_chunk[*] pr_seq[*]}]
set probe_out [get_ports {pr_status[*] pr_data[*]}]
set_input_delay {*}$outside -max $input_max $probe_in
set_input_delay {*}$outside -min $input_min $probe_in
set_output_delay {*}$outside -max $output_max $probe_out
set_output_delay {*}$outside -min $output_min $probe_out

# CHECK
set check_in [get_ports {sc_valid sc_tag[*] sc_seq[*]}]
set check_out [get_ports {sc_conflict sc_wait}]
set_input_delay {*}$outside -max $input_max $check_in
set_input_delay {*}$outside -min $input_min $check_in
set_output_delay {*}$outside -max $output_max $check_out
set_output_delay {*}$outside -min $output_min $check_out

# EPOCHS
set epoch_in [get_ports {ep_commit_valid ep_commit_seq[*] ep_rollback_valid ep_rollback_seq[*]}]
set_input_delay {*}$outside -max $input_max $epoch_in
set_input_delay {*}$outside -min $input_min $epoch_in
set_output_delay {*}$outside -max $output_max [get_ports ep_rollback_done]
set_output_delay {*}$outside -min $output_min [get_ports ep_rollback_done]

# DRAIN
set drain_in [get_ports {dr_ready dr_done}]
set drain_out [get_ports {dr_valid dr_tag[*] dr_data[*]}]
set_input_delay {*}$outside -max $input_max $drain_in
set_input_delay {*}$outside -min $input_min $drain_in
set_output_delay {*}$outside -max $output_max $drain_out
set_output_delay {*}$outside -min $output_min $drain_out

# STATUS
set status_out [get_ports {busy reset_done}]
set_output_delay {*}$outside -max $output_max $status_out
set_output_delay {*}$outside -min $output_min $status_out
