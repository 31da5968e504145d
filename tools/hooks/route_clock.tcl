# The routed clock nets run longer than their estimate and spread the registers' latency, so the tree is evened
# out on its global routes before timing is repaired. repair_clock_tree is the router's own command.
repair_clock_tree
estimate_parasitics -global_routing
report_clock_skew -digits 1
