# PLATFORM
set platform $::env(PLATFORM_DIR)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(SC_LEF)
set cell_libs $::env(LIB_FILES)
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R       ;# the banks' own tap, so that the sign-off counts their taps as the top's
set DONT_USE_CELLS {*_ASAP7_75t_R DFFHQx4* DFFLQx4* DFFASRHQN* DFFHQNx* SDFL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# BANK VIEWS
set bank_lef $::env(BANK_VIEWS)/vwb_bank.lef
set bank_timing [expr {[info exists ::env(BANK_TIMING)] ? $::env(BANK_TIMING) : $::env(BANK_VIEWS)}]
set bank_lib $bank_timing/vwb_bank_slow.lib
set bank_fast_lib $bank_timing/vwb_bank_fast.lib
set bank_def $::env(BANK_DEF)                ;# the placed bank, for its SRAM's place

# FLOORPLAN
set SPINE_HEIGHT 75.0
set COLUMN_WIDTH 40.0                      ;# nominal, both rounded to the bump grid
set CHANNEL_WIDTH 10.0
set CHANNEL_WIDTH_MAX 12.0
set BANK_GRID_X 1.728                      ;# site, M3, M5 and M7 pitches in common
set ROW_GRID_Y 0.27
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 0.54
set SOUTH_ROW_ORIENT R0
set NORTH_ROW_ORIENT MX
set BUMP_PITCH 50.0                        ;# per rail, VDD and VSS alternate every half pitch

# PINS
set IO_PLACER_H {M4 M6}
set IO_PLACER_V {M5 M7}
set PIN_EDGE_MARGIN 2.0                    ;# from a bank's edge, past its halo and the routing cell it covers

# POWER
set BUMP_PAD 16.0
set M7_STRAP_WIDTH 0.544
set M7_STRAP_PITCH 10.8
set M8_STRAP_WIDTH 1.6
set M8_STRAP_PITCH 12.5
set M9_STRAP_WIDTH 1.6

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set TOP_SUPPLY_LAYER M9

# SCAN
set TOP_CHAINS 20
set RING_CHAINS 1                          ;# the last of the top's chains
set SCAN_CHAIN_MAX_FLOPS 400
set SCAN_EXCLUDE {u_reset_sync.* u_ring_reset_sync.*}   ;# reset synchronizers stay out of the chains
set SCAN_NOT_LAST {*_sync.first_stage*}   ;# no chain ends on a synchronizer's first stage
set SCAN_NEIGHBOUR_SKEW 10.0               ;# ps, counted in the report of the chains' order

# TEST CONTROLS
set TEST_PORTS {test_mode scan_en}
set TEST_LEAF_CELL BUFx6f_ASAP7_75t_L
set TEST_TRUNK_CELL BUFx12f_ASAP7_75t_L
set TEST_LEAF_FANOUT 24
set TEST_LEAF_SPAN 40.0                    ;# um each way
set TEST_TRUNK_FANOUT 6
set TEST_TRUNK_SPAN 120.0

# PLACEMENT
set PLACE_DENSITY 0.60
set REPAIR_SLEW_MARGIN 20                  ;# percent, for routes longer than their estimate
set REPAIR_MAX_WIRE 150.0                  ;# um, longest wire left without a buffer
set PORT_BUFFER_CELL BUFx3_ASAP7_75t_L
set FOOT_REGISTERS {u_probe_xbar.probe_*}                            ;# south end of the column
# The south inputs' first stage, registers and the logic ahead of them, can be fenced at the pins so that the
# long wire lies after the registers, in the stage to the banks. Off: with the fence the clock tree reached its
# registers up to 78 ps after the mean and setup read -100.3 ps after the tree (run top-56), while without it the
# repair met the class (+14.1 ps, run top-52; the final stage of run top-57 read +16.3 ps at SS).
set SOUTH_INPUT_FENCE 0
set SOUTH_INPUT_PORTS {pr0_valid pr0_addr* pr0_epoch* pr1_valid pr1_addr* pr1_epoch* sc_valid sc_addr* sc_epoch* ec_valid ec_epoch*}
set SOUTH_INPUT_REGISTERS {u_probe_xbar.* u_epoch_mgr.*}
set SOUTH_INPUT_HEIGHT 30.0                ;# um from the die's south edge
set CROSSING_REGISTERS {u_probe_xbar.response_*}                      ;# spine crossing
# Cells are kept out of the spine's first rows where the column meets a bank's port edge. The column's nets
# turn there into the bank's first pins beside the spine crossing's registers, and filled with cells that corner
# overflowed in global routing and did not close in the ECO's detailed route (run top-60, bank 2's corner).
set CORNER_KEEPOUT_WIDTH 4.0               ;# um each side of the column's edge
set CORNER_KEEPOUT_HEIGHT 6.75             ;# um into the spine from the port edge
set CORNER_KEEPOUT_SIDES {south}          ;# port edges with keep-outs: south, north or both

# CLOCK TREE
# clk enters at the foot of the column. The tree is to be balanced to the banks' clock-pin latency from their
# slow timing view, since a bank's own tree lies behind its clock pin.

# DELAY CELLS AT THE INPUT PINS
# Median delay in ps of each delay cell at each corner, as timed with extracted wires in run top-31 (flow/census.tcl
# gave the cells; 39 to 41 of each). flow/top/port_delay.tcl adds to an input only cells that fit its miss.
set INPUT_DELAY_CELLS {
  HB1xp67_ASAP7_75t_L {slow 30 fast 15}
  HB2xp67_ASAP7_75t_L {slow 37 fast 19}
  HB3xp67_ASAP7_75t_L {slow 50 fast 29}
  HB4xp67_ASAP7_75t_L {slow 65 fast 35}
}
# Inputs left out: clocks and test controls, which are held, the resets, whose hold is not checked, and
# scan_en, whose tree is built apart.
set INPUT_DELAY_SKIP {clk ring_clk test_mode scan_en rst_n ring_rst_n}
set INPUT_DELAY_ROUNDS 4
set INPUT_DELAY_SETUP_RESERVE 150         ;# ps of setup slack at placement that an input keeps beyond the margin
