--- a/rtl/vwb_bank.sv
+++ b/rtl/vwb_bank.sv
@@ -235,6 +235,7 @@
   // DRAIN REGISTERS
   logic       drain_request;
   logic [5:0] drain_address;
+  logic       drain_urgent;
   logic       drain_grant;
   logic       drain_busy;
 
@@ -248,6 +249,7 @@
     .drain_start  (drain_start),
     .read_request (drain_request),
     .read_address (drain_address),
+    .read_urgent  (drain_urgent),
     .read_grant   (drain_grant),
     .read_data    (read_data),
     .take         (dr_ready_q),
@@ -268,6 +270,7 @@
     .write_grant   (write_grant),
     .drain_request (drain_request),
     .drain_address (drain_address),
+    .drain_urgent  (drain_urgent),
     .drain_grant   (drain_grant),
     .read_data     (read_data)
   );
--- a/rtl/vwb_bank_drain.sv
+++ b/rtl/vwb_bank_drain.sv
@@ -15,6 +15,7 @@
   // SRAM
   output logic                  read_request,
   output logic [5:0]            read_address,
+  output logic                  read_urgent,
   input  logic                  read_grant,
   input  logic [HALF_W-1:0]     read_data,
 
@@ -84,6 +85,24 @@
     end
   end
 
+  // DRAIN WAIT
+  // Cycles in which the line in the fill register asked for the SRAM and lost it. Once they reach
+  // DRAIN_PATIENCE its reads go ahead of line writes, so a stream of writes cannot hold a committed line back.
+  localparam int WAIT_W = $clog2(DRAIN_PATIENCE + 1);
+
+  logic [WAIT_W-1:0] wait_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      wait_count <= '0;
+    else if (drain_start)
+      wait_count <= '0;
+    else if (read_request && !read_grant && wait_count != WAIT_W'(DRAIN_PATIENCE))
+      wait_count <= wait_count + 1'b1;
+  end
+
+  assign read_urgent = wait_count == WAIT_W'(DRAIN_PATIENCE);
+
   // FILL REGISTER
   logic start_clk;
   logic low_clk;
--- a/rtl/vwb_bank_port.sv
+++ b/rtl/vwb_bank_port.sv
@@ -1,4 +1,4 @@
-// SRAM port of one bank: probe reads ahead of line writes ahead of drain reads.
+// SRAM port of one bank: probe reads ahead of line writes ahead of drain reads, unless a drain has waited too long.
 module vwb_bank_port
   import vwb_pkg::*;
 (
@@ -17,6 +17,7 @@
   // DRAIN
   input  logic              drain_request,
   input  logic [5:0]        drain_address,
+  input  logic              drain_urgent,          // the line's reads have waited DRAIN_PATIENCE cycles
   output logic              drain_grant,
 
   // READ DATA
@@ -24,17 +25,19 @@
 );
 
   // ARBITER
+  logic       write_allowed;
   logic       sram_enable;
   logic [5:0] sram_address;
 
-  assign write_grant = write_request && !probe_request;
-  assign drain_grant = drain_request && !probe_request && !write_request;
+  assign write_allowed = write_request && !(drain_request && drain_urgent);
+  assign write_grant = write_allowed && !probe_request;
+  assign drain_grant = drain_request && !probe_request && !write_allowed;
   assign sram_enable = probe_request || write_request || drain_request;
 
   always_comb begin
     if (probe_request)
       sram_address = probe_address;
-    else if (write_request)
+    else if (write_allowed)
       sram_address = write_address;
     else
       sram_address = drain_address;
--- a/rtl/vwb_pkg.sv
+++ b/rtl/vwb_pkg.sv
@@ -21,6 +21,7 @@
   localparam int PROBE_LATENCY = 7;        // pins to pins, every bank
   localparam int CHECK_LATENCY = 7;        // acceptance to sc_conflict and sc_wait
   localparam int RETRY_RUN     = 4;        // consecutive probe cycles a bank may take
+  localparam int DRAIN_PATIENCE = 8;       // cycles a line's drain reads wait before they outrank line writes
 
   // SCAN
   localparam int BANK_CHAINS   = 14;
