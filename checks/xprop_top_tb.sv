// Reset of the top netlist with its banks from an unknown state, then idle cycles with every control output known.
`timescale 1ns/1ps
module xprop_top_tb;
  import vwb_pkg::*;

  parameter int CHAINS = SCAN_CHAINS;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic st_ready, rp_valid, sc_ready, sc_conflict, sc_wait, ec_ready, dr_valid, ring_out_valid;
  logic [EPOCH_W-1:0] rp_epoch;
  logic [1:0] pr0_status, pr1_status;
  logic [CHUNK_W-1:0] pr0_data, pr1_data;
  logic [LINE_ADDR_W-1:0] dr_addr;
  logic [LINE_W-1:0] dr_data;
  logic [7:0] ring_out_data;
  logic [CHAINS-1:0] scan_out;
  int errors = 0;
  int first_known = -1;

  kalix_vwb dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out),
    .st_valid(1'b0), .st_ready(st_ready), .st_addr('0), .st_epoch('0), .st_data('0),
    .rp_valid(rp_valid), .rp_ready(1'b0), .rp_epoch(rp_epoch),
    .pr0_valid(1'b0), .pr0_addr('0), .pr0_epoch('0), .pr0_status(pr0_status), .pr0_data(pr0_data),
    .pr1_valid(1'b0), .pr1_addr('0), .pr1_epoch('0), .pr1_status(pr1_status), .pr1_data(pr1_data),
    .sc_valid(1'b0), .sc_ready(sc_ready), .sc_addr('0), .sc_epoch('0), .sc_conflict(sc_conflict), .sc_wait(sc_wait),
    .ec_valid(1'b0), .ec_ready(ec_ready), .ec_epoch('0),
    .dr_valid(dr_valid), .dr_ready(1'b0), .dr_addr(dr_addr), .dr_data(dr_data),
    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data)
  );

  // The ring clock is asynchronous to clk, as in the testbench.
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(st_ready)) names = {names, " st_ready"};
    if ($isunknown(rp_valid)) names = {names, " rp_valid"};
    if ($isunknown(rp_epoch)) names = {names, " rp_epoch"};
    if ($isunknown(pr0_status)) names = {names, " pr0_status"};
    if ($isunknown(pr1_status)) names = {names, " pr1_status"};
    if ($isunknown(sc_ready)) names = {names, " sc_ready"};
    if ($isunknown(sc_conflict)) names = {names, " sc_conflict"};
    if ($isunknown(sc_wait)) names = {names, " sc_wait"};
    if ($isunknown(ec_ready)) names = {names, " ec_ready"};
    if ($isunknown(dr_valid)) names = {names, " dr_valid"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    if ($isunknown(pr0_data) && pr0_status === ST_FORWARD) names = {names, " pr0_data(FORWARD)"};
    if ($isunknown(pr1_data) && pr1_status === ST_FORWARD) names = {names, " pr1_data(FORWARD)"};
    if ($isunknown(dr_addr) && dr_valid === 1'b1) names = {names, " dr_addr(valid)"};
    if ($isunknown(dr_data) && dr_valid === 1'b1) names = {names, " dr_data(valid)"};
    if ($isunknown(ring_out_data) && ring_out_valid === 1'b1) names = {names, " ring_out_data(valid)"};
    return names;
  endfunction

  // The package and the netlist must agree on the scan ports, which the connection would silently cut.
  initial
    if ($bits(dut.scan_out) != CHAINS)
      $fatal(1, "xprop: the netlist has %0d scan outputs, the package %0d", $bits(dut.scan_out), CHAINS);

  // RESET AND IDLE
  // Both resets are held for RESET_CYCLES of clk. Outputs are sampled just before each rising edge of clk.
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      #0.4;
      if (first_known < 0 && unknown_outputs() == "")
        first_known = cycle;
      if (cycle >= RESET_CYCLES && unknown_outputs() != "") begin
        errors++;
        if (errors <= 10)
          $display("xprop: cycle %0d after release, unknown:%s", cycle - RESET_CYCLES, unknown_outputs());
      end
    end
    $display("xprop: outputs known from cycle %0d of %0d reset cycles; st_ready %b sc_ready %b ec_ready %b dr_valid %b",
             first_known, RESET_CYCLES, st_ready, sc_ready, ec_ready, dr_valid);
    if (errors != 0)
      $error("XPROP FAIL: %0d of %0d idle cycles with unknown outputs", errors, IDLE_CYCLES);
    else if (st_ready !== 1'b1 || sc_ready !== 1'b1)
      $error("XPROP FAIL: ports still closed after %0d idle cycles (st_ready %b, sc_ready %b)", IDLE_CYCLES,
             st_ready, sc_ready);
    else
      $display("XPROP PASS: %0d idle cycles after %0d reset cycles, no unknown output", IDLE_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
