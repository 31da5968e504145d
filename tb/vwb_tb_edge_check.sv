module vwb_tb_edge_check #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "output"
) (
  input  logic              clock,
  input  logic              armed,
  input  logic [WIDTH-1:0]  value
);

  realtime     last_rise = 0.0;
  int          errors = 0;

  always @(posedge clock)
    last_rise = $realtime;

  // An output that moves between rising edges is driven by something other than a flop of its clock.
  always @(value) begin
    if (armed && $realtime != last_rise) begin
      errors++;
      if (errors <= 5)
        $display("ERROR %0t: %s changed between clock edges", $realtime, NAME);
    end
  end

endmodule
