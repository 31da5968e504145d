// Clock gate of one bank with its transfer hold counter.
module vwb_bank_gate (
  input  logic clk,
  input  logic logic_reset,
  input  logic test_mode,
  input  logic transfer,       // a transfer to the bank leaves a top register this cycle
  input  logic epoch,          // a commit or rollback broadcast this cycle
  input  logic bank_busy,
  input  logic bank_pulse,     // a pulse or answer output of the bank is high
  input  logic force_on,       // reset in progress or a bank not reset_done
  output logic gated_clk
);

  // The bank pipeline from its input register to its output register, plus margin.
  localparam int HOLD_CYCLES = 7;

  logic [2:0] hold_count;
  logic       enable;

  // HOLD COUNTER
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      hold_count <= '0;
    end else if (transfer || epoch) begin
      hold_count <= 3'(HOLD_CYCLES - 1);
    end else if (hold_count != 0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // GATE
  assign enable = transfer | epoch | hold_count != 0 | bank_busy | bank_pulse | force_on;

  vwb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

endmodule
