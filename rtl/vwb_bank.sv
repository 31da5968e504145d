// One bank partition: version table, store queue, SRAM port and drain registers.
module vwb_bank
  import vwb_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic                       clk,
  input  logic                       rst_n,             // synchronous, from the top's reset pipeline
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [BANK_CHAINS-1:0]     scan_in,
  output logic [BANK_CHAINS-1:0]     scan_out,

  // STORE
  input  logic                       st_valid,
  input  logic [TAG_W-1:0]           st_tag,
  input  logic [SEQ_W-1:0]           st_seq,
  input  logic [LINE_W-1:0]          st_data,
  output logic                       st_credit,         // a queue line was written or squashed
  output logic                       st_free,           // a version entry was freed

  // PROBE
  input  logic                       pr_valid,
  input  logic [TAG_W-1:0]           pr_tag,
  input  logic [1:0]                 pr_chunk,
  input  logic [SEQ_W-1:0]           pr_seq,
  output logic [1:0]                 pr_status,
  output logic [CHUNK_W-1:0]         pr_data,

  // CHECK
  input  logic                       sc_valid,
  input  logic [TAG_W-1:0]           sc_tag,
  input  logic [SEQ_W-1:0]           sc_seq,
  output logic                       sc_conflict,
  output logic                       sc_wait,

  // EPOCHS
  input  logic                       ep_commit_valid,
  input  logic [SEQ_W-1:0]           ep_commit_seq,
  input  logic                       ep_rollback_valid,
  input  logic [SEQ_W-1:0]           ep_rollback_seq,
  output logic                       ep_rollback_done,

  // DRAIN
  output logic                       dr_valid,
  input  logic                       dr_ready,
  output logic [TAG_W-1:0]           dr_tag,
  output logic [LINE_W-1:0]          dr_data,
  input  logic                       dr_done,

  // STATUS
  output logic                       busy,
  output logic                       reset_done
);

endmodule
