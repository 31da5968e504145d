set previous 5_place
source flow/top/load.tcl
set reports $::env(TOP_REPORTS)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# TIMING AT PLACEMENT
estimate_parasitics -placement
check_setup -verbose
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout input_pins} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/5_place_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.rpt
report_design_area
report_tns -digits 1
report_wns -digits 1
puts [format "report: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (estimated wires, ideal clocks)" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

# CONGESTION
global_route -congestion_report_file $reports/5_place_congestion.rpt -allow_congestion -verbose
