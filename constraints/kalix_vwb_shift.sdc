source /opt/signoff/sdc.tcl

# CLOCKS
# One functional core cycle of the 1.1 GHz grade; the bounds below that stand for one core cycle are this
# variable, in shift as in use, since the reset and the ring crossing are the same wires in both modes.
set core_period 909
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
# Shift: every scan flop takes its scan input, and test_mode holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {dr_valid dr_addr dr_data}]

# PORT BUDGET REFERENCE
# Budgets count from the mean clock arrival at the top's own registers, the port registers of the interface
# specification. Flat timing also sees the banks' registers, which are clocked earlier and would move that
# mean and every input's hold with it, so there they are left out and both views count from the same register.
proc top_mean_arrival {clock} {
  set banks [get_cells -quiet -filter "ref_name == vwb_bank" *]
  set inside [lmap bank $banks { string cat [get_full_name $bank] / }]
  if {![llength $banks] || ![llength [get_cells -quiet [lmap prefix $inside { string cat $prefix * }]]]} {
    return [at_mean_arrival $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set own {}
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    set in_bank 0
    foreach prefix $inside {
      if {[string first $prefix $label] == 0} {
        set in_bank 1
      }
    }
    if {!$in_bank} {
      dict set own $pin $corners
    }
  }
  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set own_means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# CORE CLOCK INTERFACES
set core_outside [top_mean_arrival clk]

set west_inputs [get_ports {st_valid st_addr st_epoch st_data rp_ready}]
set west_outputs [get_ports {st_ready rp_valid rp_epoch}]
set_input_delay {*}$core_outside -max 400 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

set south_inputs [get_ports {pr0_valid pr0_addr pr0_epoch pr1_valid pr1_addr pr1_epoch sc_valid sc_addr sc_epoch ec_valid ec_epoch}]
set south_outputs [get_ports {pr0_status pr0_data pr1_status pr1_data sc_ready sc_conflict sc_wait ec_ready}]
set_input_delay {*}$core_outside -max 450 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 450 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

set east_inputs [get_ports dr_ready]
set east_outputs [get_ports {dr_valid dr_addr dr_data}]
set_input_delay {*}$core_outside -max 550 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 550 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# RING CLOCK INTERFACE
set ring_outside [top_mean_arrival ring_clk]

set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data}]

# SCAN PORTS
# Bits 0 to 130 carry the banks' chains and the top's core-clock chains, and bit 131 the top's ring-clock chain.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 131} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[131]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[131]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[131]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[131]}]

# RESETS
# rst_n is asynchronous at the pin and feeds only the first stage of the core reset synchronizer. The bound keeps
# that wire within one clk cycle, so the reset starts within a known cycle; the synchronizer makes hold moot.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, for the reason above.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous at the pin and feeds only the first stage of the ring reset synchronizer. The bound
# keeps that wire within one ring_clk cycle; the synchronizer makes hold moot.
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on ring_rst_n, for the reason above.
set_false_path -hold -from [get_ports ring_rst_n]

# RING CROSSING
# The ring slave reaches the core registers by a four-phase handshake: req and ack pass two-flop synchronizers,
# and address, write flag and write data stay stable while req is high. Bounding every ring_clk to clk path to
# one clk cycle settles that bundle before the synchronized req can be seen, two clk edges later.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is not checked on this crossing: the bundle is stable around the capture edges, and req and ack are synchronized.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Read data and ack go back the same way, read data held by the core side while ack is high. One clk cycle is also
# well inside the two ring_clk edges that the synchronized ack takes.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is not checked on this crossing, for the reason above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
