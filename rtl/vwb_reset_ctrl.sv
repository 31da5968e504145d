// Core reset sequencing: port close, logic reset, bank reset pipeline and release.
module vwb_reset_ctrl
  import vwb_pkg::*;
(
  input  logic             clk,
  input  logic             reset_request,     // from the reset synchronizer, closes the ports
  input  logic [BANKS-1:0] bank_reset_done,
  output logic             logic_reset,       // one edge after the ports close
  output logic [BANKS-1:0] bank_rst_n,
  output logic             ports_open,
  output logic             gate_force         // every bank clock gate on
);

  // Covers the bank reset pipeline, the bank's own input flop and the way back of reset_done, so a
  // reset_done left from before the reset is never taken as a release.
  localparam int SETTLE_CYCLES = 12;

  logic             pipe_reset;
  logic [BANKS-1:0] bank_reset;
  logic [BANKS-1:0] done_seen;
  logic             all_done;
  logic [3:0]       settle_count;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    logic_reset <= reset_request;
    pipe_reset  <= logic_reset;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_reset[bank] <= pipe_reset;     // one flop beside each bank
    end
  end

  assign bank_rst_n = ~bank_reset;

  // RELEASE
  always_ff @(posedge clk) begin
    done_seen <= bank_reset_done;
    all_done  <= &done_seen;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (settle_count != 0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_request) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= !logic_reset && settle_count == 0 && all_done;
    end
  end

  assign gate_force = reset_request | logic_reset | pipe_reset | (|bank_reset) | settle_count != 0 | !all_done;

endmodule
