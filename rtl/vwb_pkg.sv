// Sizes, codes and shared helpers of the versioned tile-store buffer.
package vwb_pkg;

  // SIZING
  localparam int VERSIONS      = 32;       // versions per bank, 24 to 32
  localparam int BANKS         = 8;
  localparam int BANK_W        = 3;
  localparam int SLOT_W        = 5;        // version slot index
  localparam int LINE_W        = 512;
  localparam int HALF_W        = 256;
  localparam int CHUNK_W       = 128;
  localparam int LINE_ADDR_W   = 34;
  localparam int PROBE_ADDR_W  = 40;
  localparam int TAG_W         = 31;       // line address [33:3]
  localparam int EPOCH_W       = 2;
  localparam int SEQ_W         = 3;
  localparam int QUEUE_LINES   = 4;        // store queue per bank
  localparam int DRAIN_REGS    = 2;        // drain registers per bank

  // PIPELINE
  localparam int PROBE_LATENCY = 7;        // pins to pins, every bank
  localparam int CHECK_LATENCY = 7;        // acceptance to sc_conflict and sc_wait
  localparam int RETRY_RUN     = 4;        // consecutive probe cycles a bank may take
  localparam int DRAIN_PATIENCE = 8;       // cycles a line's drain reads wait before they outrank line writes

  // SCAN
  localparam int BANK_CHAINS   = 14;
  localparam int TOP_CHAINS    = 20;
  localparam int SCAN_CHAINS   = BANKS * BANK_CHAINS + TOP_CHAINS;

  // RING
  localparam logic [7:0] RING_NODE_ID = 8'h5a;
  localparam int RING_DELAY    = 8;        // ring cycles from ring_in to ring_out

  // PROBE STATUS
  typedef enum logic [1:0] {
    ST_MISS    = 2'b00,
    ST_FORWARD = 2'b01,
    ST_WAIT    = 2'b10,
    ST_RETRY   = 2'b11
  } probe_status_t;

  // Bank of a line: XOR of its 3-bit groups, bit 33 alone in the last group.
  function automatic logic [BANK_W-1:0] bank_of(input logic [LINE_ADDR_W-1:0] line);
    logic [BANK_W-1:0] fold;
    fold = '0;
    for (int group = 0; group < 12; group++) begin
      for (int bit_index = 0; bit_index < BANK_W; bit_index++) begin
        if (group * BANK_W + bit_index < LINE_ADDR_W)
          fold[bit_index] = fold[bit_index] ^ line[group * BANK_W + bit_index];
      end
    end
    return fold;
  endfunction

  // Line address [2:0] from the bank and the tag, the inverse of bank_of.
  function automatic logic [2:0] low_bits_of(input logic [BANK_W-1:0] bank, input logic [TAG_W-1:0] tag);
    return bank ^ bank_of({tag, 3'b000});
  endfunction

  // Version older than an operation of sequence number op (uncommitted versions only).
  // Distance 4 is a version whose commit is still on its way to the bank while the operation
  // already decodes against the next window, so it counts as older.
  function automatic logic seq_older(input logic [SEQ_W-1:0] version, input logic [SEQ_W-1:0] op);
    logic [SEQ_W-1:0] distance;
    distance = op - version;
    return distance inside {3'd1, 3'd2, 3'd3, 3'd4};
  endfunction

  // Version of the same or a younger epoch than an operation (uncommitted versions only).
  function automatic logic seq_same_or_younger(input logic [SEQ_W-1:0] version, input logic [SEQ_W-1:0] op);
    logic [SEQ_W-1:0] distance;
    distance = version - op;
    return distance inside {3'd0, 3'd1, 3'd2};
  endfunction

endpackage
