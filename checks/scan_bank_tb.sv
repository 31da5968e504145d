// Shift of every scan chain of the bank netlist, one line of scan outputs a cycle.
`timescale 1ns/1ps
module scan_bank_tb;

  parameter int CHAINS = vwb_pkg::BANK_CHAINS;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [MAX_CYCLES];
  string pattern_file;
  string result_file;
  int cycles;
  int result;

  vwb_bank dut (
    .clk(clk), .rst_n(1'b0), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .st_valid(1'b0), .st_tag('0), .st_seq('0), .st_data('0), .st_credit(), .st_free(),
    .pr_valid(1'b0), .pr_tag('0), .pr_chunk('0), .pr_seq('0), .pr_status(), .pr_data(),
    .sc_valid(1'b0), .sc_tag('0), .sc_seq('0), .sc_conflict(), .sc_wait(),
    .ep_commit_valid(1'b0), .ep_commit_seq('0), .ep_rollback_valid(1'b0), .ep_rollback_seq('0),
    .ep_rollback_done(),
    .dr_valid(), .dr_ready(1'b0), .dr_tag(), .dr_data(), .dr_done(1'b0),
    .busy(), .reset_done()
  );

  // SHIFT
  // scan_in changes at the falling edge, scan_out is written just before the next rising edge.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES)
      $fatal(1, "scan: needs +patterns=FILE +result=FILE +cycles=N (N at most %0d)", MAX_CYCLES);
    $readmemb(pattern_file, patterns, 0, cycles - 1);
    result = $fopen(result_file, "w");
    if (result == 0)
      $fatal(1, "scan: cannot write %s", result_file);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5 clk = 1'b0;
      scan_in = patterns[cycle];
      #4 $fwrite(result, "%b\n", scan_out);
      #1 clk = 1'b1;
    end
    $fclose(result);
    $display("scan: %0d shift cycles done", cycles);
    $finish;
  end

endmodule
