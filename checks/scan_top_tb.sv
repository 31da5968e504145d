// Shift of every scan chain of the top netlist with its hardened banks, one line of scan outputs a cycle.
`timescale 1ns/1ps
module scan_top_tb;
  import vwb_pkg::*;

  parameter int CHAINS = SCAN_CHAINS;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [MAX_CYCLES];
  string pattern_file;
  string result_file;
  int cycles;
  int result;

  // The ring chain shifts on ring_clk, which runs with clk here.
  kalix_vwb dut (
    .clk(clk), .rst_n(1'b0), .ring_clk(clk), .ring_rst_n(1'b0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .st_valid(1'b0), .st_ready(), .st_addr('0), .st_epoch('0), .st_data('0),
    .rp_valid(), .rp_ready(1'b0), .rp_epoch(),
    .pr0_valid(1'b0), .pr0_addr('0), .pr0_epoch('0), .pr0_status(), .pr0_data(),
    .pr1_valid(1'b0), .pr1_addr('0), .pr1_epoch('0), .pr1_status(), .pr1_data(),
    .sc_valid(1'b0), .sc_ready(), .sc_addr('0), .sc_epoch('0), .sc_conflict(), .sc_wait(),
    .ec_valid(1'b0), .ec_ready(), .ec_epoch('0),
    .dr_valid(), .dr_ready(1'b0), .dr_addr(), .dr_data(),
    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(), .ring_out_data()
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
