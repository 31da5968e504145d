// SRAM port of one bank: probe reads ahead of line writes ahead of drain reads, unless a drain has waited too long.
module vwb_bank_port
  import vwb_pkg::*;
(
  input  logic              clk,

  // PROBE
  input  logic              probe_request,
  input  logic [5:0]        probe_address,

  // STORE QUEUE
  input  logic              write_request,
  input  logic [5:0]        write_address,
  input  logic [HALF_W-1:0] write_data,
  output logic              write_grant,

  // DRAIN
  input  logic              drain_request,
  input  logic [5:0]        drain_address,
  input  logic              drain_urgent,          // the line's reads have waited DRAIN_PATIENCE cycles
  output logic              drain_grant,

  // READ DATA
  output logic [HALF_W-1:0] read_data
);

  // ARBITER
  logic       write_allowed;
  logic       sram_enable;
  logic [5:0] sram_address;

  assign write_allowed = write_request && !(drain_request && drain_urgent);
  assign write_grant = write_allowed && !probe_request;
  assign drain_grant = drain_request && !probe_request && !write_allowed;
  assign sram_enable = probe_request || write_request || drain_request;

  always_comb begin
    if (probe_request)
      sram_address = probe_address;
    else if (write_allowed)
      sram_address = write_address;
    else
      sram_address = drain_address;
  end

  // MACRO
  vwb_sram u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (write_grant),
    .addr  (sram_address),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
