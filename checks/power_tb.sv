// The testbench's workload on a netlist, with the design's activity dumped over two windows of its run.
`timescale 1ns/1ps
module power_tb;

  kalix_vwb_tb bench ();

  string vcd_file;
  longint workload_from_ns, workload_to_ns, idle_from_ns, idle_to_ns;

  // DUMP WINDOWS
  // Times come from an earlier run of the same netlist and seed, whose FIGURE lines give the windows.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("workload_from_ns=%d", workload_from_ns)
        || !$value$plusargs("workload_to_ns=%d", workload_to_ns) || !$value$plusargs("idle_from_ns=%d", idle_from_ns)
        || !$value$plusargs("idle_to_ns=%d", idle_to_ns))
      $fatal(1, "power: needs +vcd=FILE and the windows' +workload_from_ns, _to_ns, +idle_from_ns, _to_ns");
    #(workload_from_ns);
    $dumpfile(vcd_file);
    // Nets of the top and of each bank only, not the cells' insides.
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_bank0);
    $dumpvars(1, bench.dut.u_bank1);
    $dumpvars(1, bench.dut.u_bank2);
    $dumpvars(1, bench.dut.u_bank3);
    $dumpvars(1, bench.dut.u_bank4);
    $dumpvars(1, bench.dut.u_bank5);
    $dumpvars(1, bench.dut.u_bank6);
    $dumpvars(1, bench.dut.u_bank7);
    #(workload_to_ns - workload_from_ns);
    $dumpoff;
    $display("POWER workload dumped from %0d to %0d ns", workload_from_ns, workload_to_ns);
    #(idle_from_ns - workload_to_ns);
    $dumpon;
    #(idle_to_ns - idle_from_ns);
    $dumpoff;
    $display("POWER idle dumped from %0d to %0d ns", idle_from_ns, idle_to_ns);
  end

endmodule
