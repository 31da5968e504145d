// Drain registers of one bank: a fill register read from the SRAM and the offered line.
module vwb_bank_drain
  import vwb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // TABLE
  input  logic                  drain_ready,
  input  logic [SLOT_W-1:0]     drain_slot,
  input  logic [TAG_W-1:0]      drain_tag,
  output logic                  drain_start,

  // SRAM
  output logic                  read_request,
  output logic [5:0]            read_address,
  output logic                  read_urgent,
  input  logic                  read_grant,
  input  logic [HALF_W-1:0]     read_data,

  // TOP
  input  logic                  take,
  output logic                  dr_valid,
  output logic [TAG_W-1:0]      dr_tag,
  output logic [LINE_W-1:0]     dr_data,
  output logic                  busy
);

  // FILL STATE
  logic                fill_busy;                         // the fill register holds a line
  logic [1:0]          fill_read;                         // halves read from the SRAM
  logic [1:0]          fill_loaded;                       // halves captured
  logic [SLOT_W-1:0]   fill_slot;
  logic [TAG_W-1:0]    fill_tag;
  logic [HALF_W-1:0]   fill_low;
  logic [HALF_W-1:0]   fill_high;
  logic                capture_valid;
  logic                capture_half;

  // HAND-OVER
  logic fill_complete;
  logic move;
  logic read_half;

  assign fill_complete = fill_busy && fill_loaded == 2'b11;
  assign move = fill_complete && (!dr_valid || take);
  assign drain_start = drain_ready && (!fill_busy || move);

  // SRAM READS
  assign read_half = fill_read[0];
  assign read_request = fill_busy && fill_read != 2'b11;
  assign read_address = {fill_slot, read_half};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_read <= 2'b00;
      fill_loaded <= 2'b00;
      capture_valid <= 1'b0;
      capture_half <= 1'b0;
      dr_valid <= 1'b0;
    end else begin
      capture_valid <= read_grant;
      capture_half <= read_half;

      if (drain_start) begin
        fill_busy <= 1'b1;
        fill_read <= 2'b00;
        fill_loaded <= 2'b00;
      end else if (move) begin
        fill_busy <= 1'b0;
      end else begin
        if (read_grant)
          fill_read[read_half] <= 1'b1;
        if (capture_valid)
          fill_loaded[capture_half] <= 1'b1;
      end

      if (move)
        dr_valid <= 1'b1;
      else if (take)
        dr_valid <= 1'b0;
    end
  end

  // DRAIN WAIT
  // Cycles in which the line in the fill register asked for the SRAM and lost it. Once they reach
  // DRAIN_PATIENCE its reads go ahead of line writes, so a stream of writes cannot hold a committed line back.
  localparam int WAIT_W = $clog2(DRAIN_PATIENCE + 1);

  logic [WAIT_W-1:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_count <= '0;
    else if (drain_start)
      wait_count <= '0;
    else if (read_request && !read_grant && wait_count != WAIT_W'(DRAIN_PATIENCE))
      wait_count <= wait_count + 1'b1;
  end

  assign read_urgent = wait_count == WAIT_W'(DRAIN_PATIENCE);

  // FILL REGISTER
  logic start_clk;
  logic low_clk;
  logic high_clk;

  vwb_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  vwb_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (capture_valid && !capture_half),
    .test_enable (test_mode),
    .gated_clk   (low_clk)
  );

  vwb_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (capture_valid && capture_half),
    .test_enable (test_mode),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge start_clk) begin
    fill_slot <= drain_slot;
    fill_tag <= drain_tag;
  end

  always_ff @(posedge low_clk) begin
    fill_low <= read_data;
  end

  always_ff @(posedge high_clk) begin
    fill_high <= read_data;
  end

  // OFFERED LINE
  logic offer_clk;

  vwb_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_mode),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    dr_tag <= fill_tag;
    dr_data <= {fill_high, fill_low};
  end

  // BUSY
  // A full fill register behind an offered line waits for a take and does not count.
  assign busy = (fill_busy && !fill_complete) || (fill_complete && !dr_valid) || (drain_ready && !fill_busy) || capture_valid;

endmodule
