module vwb_tb_trace
  import vwb_pkg::*;
  import vwb_tb_pkg::*;
(
  input  logic                    clk,
  input  int                      cycle,
  input  logic                    rst_n,
  input  logic                    ring_rst_n,
  input  logic                    st_valid,
  input  logic                    st_ready,
  input  logic [LINE_ADDR_W-1:0]  st_addr,
  input  logic [EPOCH_W-1:0]      st_epoch,
  input  logic [LINE_W-1:0]       st_data,
  input  logic                    rp_valid,
  input  logic                    rp_ready,
  input  logic [EPOCH_W-1:0]      rp_epoch,
  input  logic                    pr0_valid,
  input  logic [PROBE_ADDR_W-1:0] pr0_addr,
  input  logic [EPOCH_W-1:0]      pr0_epoch,
  input  logic [1:0]              pr0_status,
  input  logic [CHUNK_W-1:0]      pr0_data,
  input  logic                    pr1_valid,
  input  logic [PROBE_ADDR_W-1:0] pr1_addr,
  input  logic [EPOCH_W-1:0]      pr1_epoch,
  input  logic [1:0]              pr1_status,
  input  logic [CHUNK_W-1:0]      pr1_data,
  input  logic                    sc_valid,
  input  logic                    sc_ready,
  input  logic [LINE_ADDR_W-1:0]  sc_addr,
  input  logic [EPOCH_W-1:0]      sc_epoch,
  input  logic                    sc_conflict,
  input  logic                    sc_wait,
  input  logic                    ec_valid,
  input  logic                    ec_ready,
  input  logic [EPOCH_W-1:0]      ec_epoch,
  input  logic                    dr_valid,
  input  logic                    dr_ready,
  input  logic [LINE_ADDR_W-1:0]  dr_addr,
  input  logic [LINE_W-1:0]       dr_data,
  input  logic                    ring_clk,
  input  logic                    ring_in_valid,
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_out_valid,
  input  logic [7:0]              ring_out_data
);

  bit          enabled = 0;
  bit          probe_due[2][16];
  bit          check_due[16];
  bit          core_low = 0;
  bit          ring_low = 0;
  bit          opening = 0;
  int          ring_cycle = 0;
  bit          ring_reset_seen = 0;

  initial begin
    enabled = $test$plusargs("trace");
    for (int i = 0; i < 16; i++) begin
      probe_due[0][i] = 1'b0;
      probe_due[1][i] = 1'b0;
      check_due[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (enabled) begin
      automatic int answer = (cycle - PROBE_LATENCY + 16) % 16;

      if (!rst_n && !core_low)
        $display("TRACE %0d RST core", cycle);
      if (!rst_n)
        opening = 1'b1;
      core_low = !rst_n;
      if (!ring_rst_n && !ring_low)
        $display("TRACE %0d RST ring", cycle);
      ring_low = !ring_rst_n;
      if (opening && rst_n && st_ready) begin
        $display("TRACE %0d OPEN", cycle);
        opening = 1'b0;
      end

      if (st_valid && st_ready)
        $display("TRACE %0d ST %h %0d %h", cycle, st_addr, st_epoch, st_data);
      if (pr0_valid)
        $display("TRACE %0d PR 0 %h %0d", cycle, pr0_addr, pr0_epoch);
      if (pr1_valid)
        $display("TRACE %0d PR 1 %h %0d", cycle, pr1_addr, pr1_epoch);
      if ((cycle >= PROBE_LATENCY && probe_due[0][answer]) || pr0_status != ST_MISS || pr0_data != '0)
        $display("TRACE %0d PA 0 %s %h", cycle, status_name(pr0_status), pr0_data);
      if ((cycle >= PROBE_LATENCY && probe_due[1][answer]) || pr1_status != ST_MISS || pr1_data != '0)
        $display("TRACE %0d PA 1 %s %h", cycle, status_name(pr1_status), pr1_data);
      if (sc_valid && sc_ready)
        $display("TRACE %0d SC %h %0d", cycle, sc_addr, sc_epoch);
      if ((cycle >= CHECK_LATENCY && check_due[answer]) || sc_conflict || sc_wait)
        $display("TRACE %0d SR %0d %0d", cycle, sc_conflict, sc_wait);
      if (ec_valid && ec_ready)
        $display("TRACE %0d EC %0d", cycle, ec_epoch);
      if (rp_valid && rp_ready)
        $display("TRACE %0d RP %0d", cycle, rp_epoch);
      if (dr_valid && dr_ready)
        $display("TRACE %0d DR %h %h", cycle, dr_addr, dr_data);

      probe_due[0][answer] = 1'b0;
      probe_due[1][answer] = 1'b0;
      check_due[answer] = 1'b0;
      probe_due[0][cycle % 16] = pr0_valid;
      probe_due[1][cycle % 16] = pr1_valid;
      check_due[cycle % 16] = sc_valid && sc_ready;
    end
  end

  // Ring bytes carry the ring cycle for the frame timing and the core cycle under way for the register values.
  always @(posedge ring_clk) begin
    if (enabled) begin
      if (!ring_rst_n != ring_reset_seen)
        $display("TRACE %0d RR %0d %0d", cycle, ring_cycle, ring_rst_n);
      ring_reset_seen = !ring_rst_n;
      if (ring_in_valid)
        $display("TRACE %0d RI %0d %h", cycle, ring_cycle, ring_in_data);
      if (ring_out_valid)
        $display("TRACE %0d RO %0d %h", cycle, ring_cycle, ring_out_data);
    end
    ring_cycle++;
  end

endmodule
