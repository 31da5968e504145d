set previous 6_cts
source flow/top/load.tcl
source flow/top/figures.tcl
set reports $::env(TOP_REPORTS)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$MAX_ROUTING_LAYER
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $reports/7_route_congestion.rpt
estimate_parasitics -global_routing
puts [format "route: at global route before repair, setup WNS %.1f ps (slow), hold WNS %.1f ps (slow), %.1f ps (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# CLOCK TREE ON GLOBAL ROUTES
# The routed clock nets run longer than their estimate, and spread the registers' latency. The router's own
# step that evens the tree out on its global routes is a hook of the tool settings.
if {[info exists ::env(ROUTE_CLOCK_HOOK)] && $::env(ROUTE_CLOCK_HOOK) ne ""} {
  source $::env(ROUTE_CLOCK_HOOK)
}

# REPAIR ON GLOBAL ROUTES
# Timing repair alone: repair_design on these routes buffered 34,556 nets against long wires that no limit
# asks for (38,675 buffers), and left setup 185 ps short.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) {*}[hold_missed_only]
set_dont_use $::env(HOLD_CELLS)
detailed_placement
puts "ports: [buffer_bare_ports] ports met logic after the repair and got a buffer"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 7_global_route

# FILL
# Every gap in the rows is filled before the detailed route, so that the router sees the fill cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/7_route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
set antennas [check_antennas -report_file $reports/7_route_antenna.rpt]
detailed_route -check_only -output_drc $reports/7_route_drc_check.rpt
set channel [open $reports/7_route_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations router violations, $antennas antenna violations"

# The database is written before any extraction, which would drop the router's patches.
save_stage 7_route
