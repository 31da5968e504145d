// Reset of the bank netlist from an unknown state, then idle cycles with every control output known.
`timescale 1ns/1ps
module xprop_bank_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic st_credit, st_free, sc_conflict, sc_wait, ep_rollback_done, dr_valid, busy, reset_done;
  logic [1:0] pr_status;
  logic [127:0] pr_data;
  logic [30:0] dr_tag;
  logic [511:0] dr_data;
  logic [13:0] scan_out;
  int errors = 0;
  int first_known = -1;

  vwb_bank dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out),
    .st_valid(1'b0), .st_tag('0), .st_seq('0), .st_data('0), .st_credit(st_credit), .st_free(st_free),
    .pr_valid(1'b0), .pr_tag('0), .pr_chunk('0), .pr_seq('0), .pr_status(pr_status), .pr_data(pr_data),
    .sc_valid(1'b0), .sc_tag('0), .sc_seq('0), .sc_conflict(sc_conflict), .sc_wait(sc_wait),
    .ep_commit_valid(1'b0), .ep_commit_seq('0), .ep_rollback_valid(1'b0), .ep_rollback_seq('0),
    .ep_rollback_done(ep_rollback_done),
    .dr_valid(dr_valid), .dr_ready(1'b0), .dr_tag(dr_tag), .dr_data(dr_data), .dr_done(1'b0),
    .busy(busy), .reset_done(reset_done)
  );

  always #0.5 clk = ~clk;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(st_credit)) names = {names, " st_credit"};
    if ($isunknown(st_free)) names = {names, " st_free"};
    if ($isunknown(pr_status)) names = {names, " pr_status"};
    if ($isunknown(sc_conflict)) names = {names, " sc_conflict"};
    if ($isunknown(sc_wait)) names = {names, " sc_wait"};
    if ($isunknown(ep_rollback_done)) names = {names, " ep_rollback_done"};
    if ($isunknown(dr_valid)) names = {names, " dr_valid"};
    if ($isunknown(busy)) names = {names, " busy"};
    if ($isunknown(reset_done)) names = {names, " reset_done"};
    if ($isunknown(pr_data) && pr_status === 2'b01) names = {names, " pr_data(FORWARD)"};
    if ($isunknown(dr_tag) && dr_valid === 1'b1) names = {names, " dr_tag(valid)"};
    if ($isunknown(dr_data) && dr_valid === 1'b1) names = {names, " dr_data(valid)"};
    return names;
  endfunction

  // RESET AND IDLE
  // Outputs are sampled just before each rising edge; data may be unknown only while it carries nothing.
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      #0.4;
      if (first_known < 0 && unknown_outputs() == "")
        first_known = cycle;
      if (cycle >= RESET_CYCLES && unknown_outputs() != "") begin
        errors++;
        if (errors <= 10)
          $display("xprop: cycle %0d after release, unknown:%s", cycle - RESET_CYCLES, unknown_outputs());
      end
    end
    $display("xprop: outputs known from cycle %0d of %0d reset cycles; reset_done %b busy %b dr_valid %b",
             first_known, RESET_CYCLES, reset_done, busy, dr_valid);
    if (errors != 0)
      $error("XPROP FAIL: %0d of %0d idle cycles with unknown outputs", errors, IDLE_CYCLES);
    else if (reset_done !== 1'b1)
      $error("XPROP FAIL: reset_done is %b after %0d idle cycles", reset_done, IDLE_CYCLES);
    else
      $display("XPROP PASS: %0d idle cycles after %0d reset cycles, no unknown output", IDLE_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
