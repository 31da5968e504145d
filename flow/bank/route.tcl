source [file dirname [info script]]/load.tcl
load_stage 7_cts
set reports $::env(REPORTS_DIR)
unset_dont_use $::env(HOLD_CELLS)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $reports/8_route_congestion.rpt
estimate_parasitics -global_routing
read_budgets {estimate_parasitics -global_routing}
puts [format "Route: at global route before repair, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
recover_power
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_route_congestion_repaired.rpt
estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl
report_stage 8_global_route

# FILL
# Every gap in the rows is filled before the detailed route, so that the router sees the fill cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set antennas [check_antennas -report_file $reports/8_route_antenna.rpt]
detailed_route -check_only -output_drc $reports/8_route_drc_check.rpt
set channel [open $reports/8_route_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Route: $violations router violations, $antennas antenna violations"

# The database is written before any extraction, which would drop the router's patches.
save_stage 8_route
