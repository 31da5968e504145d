module kalix_vwb_tb;
  import vwb_pkg::*;
  import vwb_tb_pkg::*;

  // CLOCKS
  real         period_ns = 1.0;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  int          cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock is asynchronous: its edges never meet those of clk.
  initial begin
    #(0.37);
    forever #(2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic                    rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic                    st_valid;
  logic                    st_ready;
  logic [LINE_ADDR_W-1:0]  st_addr;
  logic [EPOCH_W-1:0]      st_epoch;
  logic [LINE_W-1:0]       st_data;
  logic                    rp_valid;
  logic                    rp_ready;
  logic [EPOCH_W-1:0]      rp_epoch;
  logic                    pr0_valid;
  logic [PROBE_ADDR_W-1:0] pr0_addr;
  logic [EPOCH_W-1:0]      pr0_epoch;
  logic [1:0]              pr0_status;
  logic [CHUNK_W-1:0]      pr0_data;
  logic                    pr1_valid;
  logic [PROBE_ADDR_W-1:0] pr1_addr;
  logic [EPOCH_W-1:0]      pr1_epoch;
  logic [1:0]              pr1_status;
  logic [CHUNK_W-1:0]      pr1_data;
  logic                    sc_valid;
  logic                    sc_ready;
  logic [LINE_ADDR_W-1:0]  sc_addr;
  logic [EPOCH_W-1:0]      sc_epoch;
  logic                    sc_conflict;
  logic                    sc_wait;
  logic                    ec_valid;
  logic                    ec_ready;
  logic [EPOCH_W-1:0]      ec_epoch;
  logic                    dr_valid;
  logic                    dr_ready;
  logic [LINE_ADDR_W-1:0]  dr_addr;
  logic [LINE_W-1:0]       dr_data;
  logic                    ring_in_valid;
  logic [7:0]              ring_in_data;
  logic                    ring_out_valid;
  logic [7:0]              ring_out_data;
  logic [SCAN_CHAINS-1:0]  scan_out;

  kalix_vwb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_addr        (st_addr),
    .st_epoch       (st_epoch),
    .st_data        (st_data),
    .rp_valid       (rp_valid),
    .rp_ready       (rp_ready),
    .rp_epoch       (rp_epoch),
    .pr0_valid      (pr0_valid),
    .pr0_addr       (pr0_addr),
    .pr0_epoch      (pr0_epoch),
    .pr0_status     (pr0_status),
    .pr0_data       (pr0_data),
    .pr1_valid      (pr1_valid),
    .pr1_addr       (pr1_addr),
    .pr1_epoch      (pr1_epoch),
    .pr1_status     (pr1_status),
    .pr1_data       (pr1_data),
    .sc_valid       (sc_valid),
    .sc_ready       (sc_ready),
    .sc_addr        (sc_addr),
    .sc_epoch       (sc_epoch),
    .sc_conflict    (sc_conflict),
    .sc_wait        (sc_wait),
    .ec_valid       (ec_valid),
    .ec_ready       (ec_ready),
    .ec_epoch       (ec_epoch),
    .dr_valid       (dr_valid),
    .dr_ready       (dr_ready),
    .dr_addr        (dr_addr),
    .dr_data        (dr_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // MATRIX UNIT, CORE, L2 AND RING
  vwb_tb_matrix u_matrix (
    .clk      (clk),
    .cycle    (cycle),
    .st_valid (st_valid),
    .st_ready (st_ready),
    .st_addr  (st_addr),
    .st_epoch (st_epoch),
    .st_data  (st_data),
    .rp_valid (rp_valid),
    .rp_ready (rp_ready),
    .rp_epoch (rp_epoch)
  );

  vwb_tb_core u_core (
    .clk         (clk),
    .cycle       (cycle),
    .pr0_valid   (pr0_valid),
    .pr0_addr    (pr0_addr),
    .pr0_epoch   (pr0_epoch),
    .pr0_status  (pr0_status),
    .pr0_data    (pr0_data),
    .pr1_valid   (pr1_valid),
    .pr1_addr    (pr1_addr),
    .pr1_epoch   (pr1_epoch),
    .pr1_status  (pr1_status),
    .pr1_data    (pr1_data),
    .sc_valid    (sc_valid),
    .sc_ready    (sc_ready),
    .sc_addr     (sc_addr),
    .sc_epoch    (sc_epoch),
    .sc_conflict (sc_conflict),
    .sc_wait     (sc_wait),
    .ec_valid    (ec_valid),
    .ec_ready    (ec_ready),
    .ec_epoch    (ec_epoch)
  );

  vwb_tb_l2 u_l2 (
    .clk      (clk),
    .cycle    (cycle),
    .dr_valid (dr_valid),
    .dr_ready (dr_ready),
    .dr_addr  (dr_addr),
    .dr_data  (dr_data)
  );

  vwb_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CHECKERS
  vwb_tb_scoreboard u_scoreboard (
    .clk         (clk),
    .cycle       (cycle),
    .rst_n       (rst_n),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_addr     (st_addr),
    .st_epoch    (st_epoch),
    .st_data     (st_data),
    .rp_valid    (rp_valid),
    .rp_ready    (rp_ready),
    .rp_epoch    (rp_epoch),
    .pr0_valid   (pr0_valid),
    .pr0_addr    (pr0_addr),
    .pr0_epoch   (pr0_epoch),
    .pr0_status  (pr0_status),
    .pr0_data    (pr0_data),
    .pr1_valid   (pr1_valid),
    .pr1_addr    (pr1_addr),
    .pr1_epoch   (pr1_epoch),
    .pr1_status  (pr1_status),
    .pr1_data    (pr1_data),
    .sc_valid    (sc_valid),
    .sc_ready    (sc_ready),
    .sc_addr     (sc_addr),
    .sc_epoch    (sc_epoch),
    .sc_conflict (sc_conflict),
    .sc_wait     (sc_wait),
    .ec_valid    (ec_valid),
    .ec_ready    (ec_ready),
    .ec_epoch    (ec_epoch),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .dr_addr     (dr_addr),
    .dr_data     (dr_data)
  );

  vwb_tb_trace u_trace (
    .clk         (clk),
    .cycle       (cycle),
    .rst_n       (rst_n),
    .ring_rst_n  (ring_rst_n),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_addr     (st_addr),
    .st_epoch    (st_epoch),
    .st_data     (st_data),
    .rp_valid    (rp_valid),
    .rp_ready    (rp_ready),
    .rp_epoch    (rp_epoch),
    .pr0_valid   (pr0_valid),
    .pr0_addr    (pr0_addr),
    .pr0_epoch   (pr0_epoch),
    .pr0_status  (pr0_status),
    .pr0_data    (pr0_data),
    .pr1_valid   (pr1_valid),
    .pr1_addr    (pr1_addr),
    .pr1_epoch   (pr1_epoch),
    .pr1_status  (pr1_status),
    .pr1_data    (pr1_data),
    .sc_valid    (sc_valid),
    .sc_ready    (sc_ready),
    .sc_addr     (sc_addr),
    .sc_epoch    (sc_epoch),
    .sc_conflict (sc_conflict),
    .sc_wait     (sc_wait),
    .ec_valid    (ec_valid),
    .ec_ready    (ec_ready),
    .ec_epoch    (ec_epoch),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .dr_addr     (dr_addr),
    .dr_data     (dr_data),
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Outputs may only move at a rising edge of their own clock.
  logic core_armed;
  logic ring_armed;
  assign core_armed = u_scoreboard.armed;
  assign ring_armed = u_ring.armed;

  vwb_tb_edge_check #(.WIDTH(5), .NAME("st_ready, sc_ready, ec_ready, dr_valid or rp_valid")) u_edge_handshake (
    .clock (clk),
    .armed (core_armed),
    .value ({st_ready, sc_ready, ec_ready, dr_valid, rp_valid})
  );

  vwb_tb_edge_check #(.WIDTH(4 + 2 * CHUNK_W + 2), .NAME("probe or check answer")) u_edge_answers (
    .clock (clk),
    .armed (core_armed),
    .value ({pr0_status, pr1_status, pr0_data, pr1_data, sc_conflict, sc_wait})
  );

  vwb_tb_edge_check #(.WIDTH(LINE_ADDR_W + LINE_W + EPOCH_W), .NAME("dr_addr, dr_data or rp_epoch")) u_edge_data (
    .clock (clk),
    .armed (core_armed),
    .value ({dr_addr, dr_data, rp_epoch})
  );

  vwb_tb_edge_check #(.WIDTH(9), .NAME("ring_out_valid or ring_out_data")) u_edge_ring (
    .clock (ring_clk),
    .armed (ring_armed),
    .value ({ring_out_valid, ring_out_data})
  );

  // TEST STATE
  string       test_name = "";
  int          seed = 1;
  int          test_errors = 0;
  int          watchdog_cycles = 60000;
  int          notes = 0;

  function automatic void fail(input string text);
    test_errors++;
    if (test_errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void expect_true(input bit condition, input string text);
    if (!condition)
      fail(text);
  endfunction

  function automatic void note(input string text);
    notes++;
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // One step is one clk cycle; tests act shortly after the rising edge, BFMs drive at the falling edge.
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
  endtask

  // ADDRESSES
  localparam logic [7:0] ABSENT = 8'hff;   // region never stored

  function automatic line_t line_of(input int bank, input logic [7:0] region, input int index);
    return line_in_bank(bank, {region, 23'(index)});
  endfunction

  function automatic line_t absent_line(input int bank);
    return line_of(bank, ABSENT, $urandom_range(0, 32'h7fffff));
  endfunction

  // EPOCHS AS THE SCOREBOARD SEES THEM
  function automatic logic [2:0] oldest();
    return u_scoreboard.oldest;
  endfunction

  // The epoch that the next store opens.
  function automatic logic [2:0] next_epoch();
    return u_scoreboard.open_epochs() == 0 ? u_scoreboard.oldest : u_scoreboard.current + 3'd1;
  endfunction

  `include "tb/vwb_tb_tasks.svh"
  `include "tb/vwb_tb_traffic.svh"
  `include "tb/vwb_tb_tests.svh"

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "probes":   test_probes();
      "epochs":   test_epochs();
      "rollback": test_rollback();
      "drain":    test_drain();
      "resets":   test_resets();
      "ring":     test_ring();
      "random":   test_random();
      "drain_bound": test_drain_bound();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
