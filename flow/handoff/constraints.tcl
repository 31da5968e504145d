set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers of the built tree, so the SDC is read
# on the extracted wires and written with the register that stands for that mean as its reference pin.
set MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_OUT)
puts "handoff: $design constraints of the $mode mode"
