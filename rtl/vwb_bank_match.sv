// Probe pipeline of one bank: table match, youngest-older select and answer register.
module vwb_bank_match
  import vwb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // PROBE
  input  logic                            probe_valid,
  input  logic [TAG_W-1:0]                probe_tag,
  input  logic [1:0]                      probe_chunk,
  input  logic [SEQ_W-1:0]                probe_seq,

  // TABLE
  input  logic [VERSIONS-1:0]             entry_valid,
  input  logic [VERSIONS-1:0][TAG_W-1:0]  entry_tag,
  input  logic [VERSIONS-1:0][SEQ_W-1:0]  entry_seq,
  input  logic [VERSIONS-1:0]             entry_committed,
  input  logic [VERSIONS-1:0][1:0]        entry_written,
  input  logic [VERSIONS-1:0]             below_tail,

  // SRAM
  output logic                            read_request,
  output logic [5:0]                      read_address,
  input  logic [HALF_W-1:0]               read_data,

  // ANSWER
  output logic [1:0]                      pr_status,
  output logic [CHUNK_W-1:0]              pr_data,
  output logic                            busy
);

  localparam int SLOTS   = 1 << SLOT_W;
  localparam int ORDER_W = 2 * SLOTS;

  // Last set bit of order and its ready bit, by a balanced tree: {found, ready, slot}.
  function automatic logic [SLOT_W+1:0] youngest(input logic [ORDER_W-1:0] order, input logic [ORDER_W-1:0] ready);
    logic [ORDER_W-1:0]             found;
    logic [ORDER_W-1:0]             good;
    logic [ORDER_W-1:0][SLOT_W:0]   index;
    logic                           upper;
    found = order;
    good = ready;
    index = '0;
    for (int level = 0; level <= SLOT_W; level++) begin
      for (int node = 0; node < (SLOTS >> level); node++) begin
        upper = found[2 * node + 1];
        good[node] = upper ? good[2 * node + 1] : good[2 * node];
        index[node] = upper ? (index[2 * node + 1] | ((SLOT_W + 1)'(1) << level)) : index[2 * node];
        found[node] = upper || found[2 * node];
      end
    end
    return {found[0], good[0], index[0][SLOT_W-1:0]};
  endfunction

  // STAGE 1: TAG AND SEQUENCE COMPARE
  logic [VERSIONS-1:0] hit;
  logic                valid_1;
  logic [1:0]          chunk_1;
  logic [VERSIONS-1:0] hit_1;

  always_comb begin
    for (int slot = 0; slot < VERSIONS; slot++)
      hit[slot] = entry_valid[slot] && entry_tag[slot] == probe_tag && (entry_committed[slot] || seq_older(entry_seq[slot], probe_seq));
  end

  always_ff @(posedge clk) begin
    hit_1 <= hit;
    chunk_1 <= probe_chunk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= probe_valid;
  end

  // STAGE 2: YOUNGEST-OLDER SELECT
  // Hits are re-validated against the table of this cycle, so a slot freed since the
  // compare drops out. The order vector puts slots below the tail (the younger part of
  // the circle) above the others, and the last set bit is then the youngest version.
  logic [SLOTS-1:0]   live;
  logic [SLOTS-1:0]   younger_part;
  logic [SLOTS-1:0]   ready;
  logic [ORDER_W-1:0] order;
  logic               found;
  logic               found_ready;
  logic [SLOT_W-1:0]  found_slot;
  logic [1:0]         status_1;

  always_comb begin
    live = '0;
    younger_part = '0;
    ready = '0;
    for (int slot = 0; slot < VERSIONS; slot++) begin
      live[slot] = hit_1[slot] && entry_valid[slot];
      younger_part[slot] = below_tail[slot];
      ready[slot] = entry_written[slot][chunk_1[1]];
    end
  end

  assign order = {live & younger_part, live & ~younger_part};
  assign {found, found_ready, found_slot} = youngest(order, {ready, ready});

  always_comb begin
    if (!valid_1 || !found)
      status_1 = ST_MISS;
    else if (!found_ready)
      status_1 = ST_WAIT;
    else
      status_1 = ST_FORWARD;
  end

  // The SRAM latches the address at the edge that ends this select, and a slot is
  // written only by the store allocated to it, whose half is unwritten while probes
  // answer WAIT without reading. A slot freed after the select is therefore never
  // rewritten before the probe that selected it has read it.
  assign read_request = valid_1 && found && found_ready;
  assign read_address = {found_slot, chunk_1[1]};

  // STAGE 3: SRAM READ
  logic [1:0] status_2;
  logic       upper_chunk_2;
  logic       forward_2;

  always_ff @(posedge clk) begin
    upper_chunk_2 <= chunk_1[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_2 <= ST_MISS;
    else
      status_2 <= status_1;
  end

  assign forward_2 = status_2 == ST_FORWARD;

  // ANSWER REGISTER
  // The data register reset value is undefined, so data_loaded resets to 1 and the
  // gate stays open to clear it during reset.
  logic data_loaded;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_status <= ST_MISS;
      data_loaded <= 1'b1;
    end else begin
      pr_status <= status_2;
      data_loaded <= forward_2;
    end
  end

  vwb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (forward_2 || data_loaded),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!forward_2)
      pr_data <= '0;
    else if (upper_chunk_2)
      pr_data <= read_data[HALF_W-1:CHUNK_W];
    else
      pr_data <= read_data[CHUNK_W-1:0];
  end

  // BUSY
  assign busy = valid_1 || status_2 != ST_MISS || pr_status != ST_MISS || data_loaded;

endmodule
