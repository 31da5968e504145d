# Functional ECO on a routed layout, by the router's own commands: the netlist change (update_netlist gives
# registers, macros and ports the signals of the target netlist and keeps every cell that still serves) and
# the incremental placement and global route of what changed (follow_edits, which opens its session on the
# first call; global_route -end_incremental closes it).
proc eco_open {} {
    follow_edits
}

proc eco_take_netlist {netlist} {
    return [update_netlist $netlist]
}

proc eco_place_and_route {} {
    return [follow_edits]
}
