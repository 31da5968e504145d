// Core half of the register ring: four-phase responder, registers and event counters.
module vwb_ring_regs
  import vwb_pkg::*;
(
  input  logic                  clk,
  input  logic                  logic_reset,
  input  logic                  ports_open,

  // FOUR-PHASE CROSSING
  input  logic                  ring_req,          // ring_clk domain, synchronized here
  input  logic [5:0]            ring_addr,         // held by the ring side while ring_req is high
  input  logic                  ring_write,
  input  logic [7:0]            ring_wdata,
  output logic                  ring_ack,
  output logic [7:0]            ring_rdata,        // held while ring_ack is high
  output logic                  ring_error,

  // STATUS
  input  logic                  rollback_active,
  input  logic [EPOCH_W-1:0]    oldest_epoch,
  input  logic [EPOCH_W-1:0]    store_epoch,
  input  logic [1:0]            open_count,
  input  logic [1:0]            errors,
  output logic [1:0]            error_clear,

  // EVENTS
  input  logic                  store_event,
  input  logic                  drain_event,
  input  logic [1:0]            answer_event,
  input  logic [1:0]            retry_event,
  input  logic                  check_event,
  input  logic                  conflict_event
);

  // REGISTER MAP
  localparam logic [5:0] ADDR_ID        = 6'h00;
  localparam logic [5:0] ADDR_CONFIG    = 6'h01;
  localparam logic [5:0] ADDR_EPOCH     = 6'h02;
  localparam logic [5:0] ADDR_ERRORS    = 6'h03;
  localparam logic [5:0] ADDR_STORES    = 6'h04;
  localparam logic [5:0] ADDR_DRAINS    = 6'h05;
  localparam logic [5:0] ADDR_PROBES    = 6'h06;
  localparam logic [5:0] ADDR_CHECKS    = 6'h07;
  localparam logic [5:0] ADDR_CONFLICTS = 6'h08;
  localparam logic [5:0] ADDR_RETRIES   = 6'h09;
  localparam logic [5:0] ADDR_SCRATCH   = 6'h0f;
  localparam logic [7:0] ID_VALUE       = 8'hb7;

  // REQUEST SYNCHRONIZER
  logic                  request;
  logic                  access;

  vwb_sync u_request_sync (
    .clk      (clk),
    .data_in  (ring_req),
    .data_out (request)
  );

  // No access is answered while the core logic is in reset: it waits, and is answered with error once the
  // reset ends and while the ports are closed.
  assign access = request && !ring_ack && !logic_reset;

  // EVENT COUNTERS
  logic [7:0]            store_count;
  logic [7:0]            drain_count;
  logic [7:0]            probe_count;
  logic [7:0]            check_count;
  logic [7:0]            conflict_count;
  logic [7:0]            retry_count;
  logic [7:0]            scratch;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      store_count    <= '0;
      drain_count    <= '0;
      probe_count    <= '0;
      check_count    <= '0;
      conflict_count <= '0;
      retry_count    <= '0;
    end else begin
      store_count    <= store_count + 8'(store_event);
      drain_count    <= drain_count + 8'(drain_event);
      probe_count    <= probe_count + 8'(answer_event[0]) + 8'(answer_event[1]);
      check_count    <= check_count + 8'(check_event);
      conflict_count <= conflict_count + 8'(conflict_event);
      retry_count    <= retry_count + 8'(retry_event[0]) + 8'(retry_event[1]);
    end
  end

  // READ MUX
  logic [7:0]            read_value;
  logic                  known;
  logic                  writable;
  logic                  access_error;

  always_comb begin
    read_value = '0;
    known      = 1'b1;
    writable   = 1'b0;
    case (ring_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CONFIG:    read_value = 8'(VERSIONS);
      ADDR_EPOCH:     read_value = {1'b0, rollback_active, oldest_epoch, store_epoch, open_count};
      ADDR_ERRORS: begin
        read_value = {6'b0, errors};
        writable   = 1'b1;
      end
      ADDR_STORES:    read_value = store_count;
      ADDR_DRAINS:    read_value = drain_count;
      ADDR_PROBES:    read_value = probe_count;
      ADDR_CHECKS:    read_value = check_count;
      ADDR_CONFLICTS: read_value = conflict_count;
      ADDR_RETRIES:   read_value = retry_count;
      ADDR_SCRATCH: begin
        read_value = scratch;
        writable   = 1'b1;
      end
      default:        known = 1'b0;
    endcase
    access_error = !ports_open || !known || (ring_write && !writable);
  end

  // RESPONDER
  // ring_ack marks the request as answered. It falls only once the request has fallen, and the core reset does
  // not clear it, so the answer that the ring side takes under the synchronized acknowledge is never reloaded.
  always_ff @(posedge clk) begin
    if (access) begin
      ring_ack <= 1'b1;
    end else if (!request) begin
      ring_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      scratch     <= '0;
      error_clear <= '0;
    end else begin
      error_clear <= '0;
      if (access && ring_write && !access_error && ring_addr == ADDR_SCRATCH) begin
        scratch <= ring_wdata;
      end
      if (access && ring_write && !access_error && ring_addr == ADDR_ERRORS) begin
        error_clear <= ring_wdata[1:0];
      end
    end
  end

  // ANSWER REGISTERS
  // Loaded only with the acknowledge's rise, so they hold from the acknowledge until the request falls.
  always_ff @(posedge clk) begin
    if (access) begin
      ring_rdata <= ring_write ? ring_wdata : read_value;
      ring_error <= access_error;
    end
  end

  // A load of the answer raises the acknowledge, the acknowledge holds while the request is high, and the answer
  // holds while the acknowledge is high: the qualified crossing of ring_rdata and ring_error rests on these.
  answer_acknowledged: assert property (@(posedge clk) access |=> ring_ack)
    else $error("ring answer loaded without an acknowledge");
  ack_held: assert property (@(posedge clk) ring_ack && request |=> ring_ack)
    else $error("ring acknowledge fell while the request was high");
  answer_held: assert property (@(posedge clk) ring_ack |=> $stable({ring_error, ring_rdata}))
    else $error("ring answer changed while the acknowledge was high");

endmodule
