set previous 5_place
source flow/top/load.tcl
source flow/top/figures.tcl
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# CLOCK TREES
# One tree for clk, from its pin at the foot of the column, and one for ring_clk. The banks' clock pins are
# sinks whose views carry their own insertion delay, so the tree reaches them that much earlier than the
# top's registers. Each bank's gate was placed beside its clock pin, so the branch behind it is short.
# Bounds of skew and leaf slew, in the form the router takes, come from the tool settings.
clock_tree_synthesis {*}[subst $::env(CTS_TOOL_ARGS)]
report_cts -out_file $reports/6_cts_tree.rpt

# FENCED LEAVES
# A clock buffer joins no fence, so the leaves of the fenced probe registers stood outside the column's foot
# and their long wires reached 67 ps at the typical corner. Each buffer that drives fenced registers joins
# their fence, and the detailed placement below brings it in.
set fenced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set group NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[[$pin getInst] getGroup] ne "NULL"} {
      set group [[$pin getInst] getGroup]
    }
  }
  if {$driver ne "" && $group ne "NULL" && [$driver getGroup] eq "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    $group addInst $driver
    incr fenced
  }
}
detailed_placement
puts "clock: $fenced clock buffers join the fence of the registers they drive"

# PORT BUFFERS
# Every port that switches meets buffers alone; ports that placement left on logic get a buffer of their own.
puts "ports: [buffer_bare_ports] ports met logic and got a buffer"

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 6_cts_tree

# TIMING REPAIR
# Setup at the slow corner and hold at both, in one session. Hold is mended with the delay cells, which the
# placement's list of barred cells leaves out.
unset_dont_use $::env(HOLD_CELLS)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 6_cts
save_stage 6_cts
