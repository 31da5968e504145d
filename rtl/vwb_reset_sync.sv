// Reset synchronizer: two plain flops sampling the raw reset pin.
module vwb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset_request
);

  logic first_stage;

  // The second flop stores the inverted level, so reset_request is a flop output.
  always_ff @(posedge clk) begin
    first_stage   <= rst_n_async;
    reset_request <= !first_stage;
  end

endmodule
