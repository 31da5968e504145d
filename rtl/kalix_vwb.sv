// Versioned tile-store buffer: eight banks around the store, probe and drain crossbar.
module kalix_vwb
  import vwb_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                       clk,
  input  logic                       rst_n,

  // WEST: TILE STORES AND REPLAY
  input  logic                       st_valid,
  output logic                       st_ready,
  input  logic [LINE_ADDR_W-1:0]     st_addr,
  input  logic [EPOCH_W-1:0]         st_epoch,
  input  logic [LINE_W-1:0]          st_data,
  output logic                       rp_valid,
  input  logic                       rp_ready,
  output logic [EPOCH_W-1:0]         rp_epoch,

  // SOUTH: LOAD PROBES
  input  logic                       pr0_valid,
  input  logic [PROBE_ADDR_W-1:0]    pr0_addr,
  input  logic [EPOCH_W-1:0]         pr0_epoch,
  output logic [1:0]                 pr0_status,
  output logic [CHUNK_W-1:0]         pr0_data,
  input  logic                       pr1_valid,
  input  logic [PROBE_ADDR_W-1:0]    pr1_addr,
  input  logic [EPOCH_W-1:0]         pr1_epoch,
  output logic [1:0]                 pr1_status,
  output logic [CHUNK_W-1:0]         pr1_data,

  // SOUTH: STORE CHECK AND EPOCH COMMIT
  input  logic                       sc_valid,
  output logic                       sc_ready,
  input  logic [LINE_ADDR_W-1:0]     sc_addr,
  input  logic [EPOCH_W-1:0]         sc_epoch,
  output logic                       sc_conflict,
  output logic                       sc_wait,
  input  logic                       ec_valid,
  output logic                       ec_ready,
  input  logic [EPOCH_W-1:0]         ec_epoch,

  // EAST: DRAIN TO L2
  output logic                       dr_valid,
  input  logic                       dr_ready,
  output logic [LINE_ADDR_W-1:0]     dr_addr,
  output logic [LINE_W-1:0]          dr_data,

  // NORTH: REGISTER RING
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_in_valid,
  input  logic [7:0]                 ring_in_data,
  output logic                       ring_out_valid,
  output logic [7:0]                 ring_out_data,

  // NORTH: SCAN
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

endmodule
