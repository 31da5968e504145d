// Ring half of the register ring: frame tracking, delay line, answers and the four-phase requester.
module vwb_ring_slave
  import vwb_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  reset_request,     // from the ring reset synchronizer, closes the port

  // NORTH PORTS
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  // FOUR-PHASE CROSSING
  output logic                  ring_req,
  output logic [5:0]            ring_addr,
  output logic                  ring_write,
  output logic [7:0]            ring_wdata,
  input  logic                  ring_ack,          // clk domain, synchronized here
  input  logic [7:0]            ring_rdata,
  input  logic                  ring_error
);

  // The delay line has RING_DELAY stages; the last is the output register, where answers are inserted.
  localparam int LINE_LAST = RING_DELAY - 1;
  // Cycles an access may take before its answer is due at the output register.
  localparam int TIMEOUT   = 6;
  // Cycles with ring_ack low after an abandoned access before the next one starts.
  localparam int SETTLE    = 4;

  // RESET
  logic                  logic_reset;

  always_ff @(posedge ring_clk) begin
    logic_reset <= reset_request;
  end

  // FRAME TRACKING
  logic                  frame_open;
  logic [1:0]            frame_position;
  logic [7:0]            frame_node;
  logic                  frame_ours;
  logic [2:0]            frame_tag;
  logic [2:0]            next_tag;
  logic [1:0]            in_position;
  logic                  in_claim;
  logic                  in_ours;
  logic [2:0]            in_tag;

  always_comb begin
    in_position = frame_open ? frame_position + 1'b1 : 2'd0;
    in_claim    = ring_in_valid && in_position == 2'd1 && frame_node == RING_NODE_ID && !ring_in_data[6];
    if (in_position == 2'd1) begin
      in_ours = in_claim;
      in_tag  = next_tag;
    end else begin
      in_ours = ring_in_valid && in_position != 2'd0 && frame_ours;
      in_tag  = frame_tag;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (logic_reset) begin
      frame_open     <= 1'b0;
      frame_position <= '0;
      frame_ours     <= 1'b0;
      frame_tag      <= '0;
      next_tag       <= '0;
    end else if (ring_in_valid) begin
      frame_open     <= in_position != 2'd3;
      frame_position <= in_position;
      if (in_position == 2'd1) begin
        frame_ours <= in_claim;
        frame_tag  <= next_tag;
      end
      if (in_claim) begin
        next_tag <= next_tag + 1'b1;
      end
    end else begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && in_position == 2'd0) begin
      frame_node <= ring_in_data;
    end
  end

  // DELAY LINE
  logic [LINE_LAST:1]            line_valid;
  logic [LINE_LAST:1][7:0]       line_data;
  logic [LINE_LAST:1][1:0]       line_position;
  logic [LINE_LAST:1]            line_ours;
  logic [LINE_LAST:1][2:0]       line_tag;

  always_ff @(posedge ring_clk) begin
    if (logic_reset) begin
      line_valid <= '0;
      line_ours  <= '0;
    end else begin
      line_valid[1] <= ring_in_valid;
      line_ours[1]  <= in_ours;
      for (int stage = 2; stage <= LINE_LAST; stage++) begin
        line_valid[stage] <= line_valid[stage - 1];
        line_ours[stage]  <= line_ours[stage - 1];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    line_data[1]     <= ring_in_data;
    line_position[1] <= in_position;
    line_tag[1]      <= in_tag;
    for (int stage = 2; stage <= LINE_LAST; stage++) begin
      line_data[stage]     <= line_data[stage - 1];
      line_position[stage] <= line_position[stage - 1];
      line_tag[stage]      <= line_tag[stage - 1];
    end
  end

  // PENDING REQUEST
  // A read is ready with byte 1, a write waits for its data in byte 2.
  logic                  pending_valid;
  logic                  pending_ready;
  logic [5:0]            pending_addr;
  logic                  pending_write;
  logic [7:0]            pending_wdata;
  logic [2:0]            pending_tag;
  logic                  launch;
  logic                  write_data_in;

  assign write_data_in = pending_valid && !pending_ready && ring_in_valid && in_position == 2'd2
                         && frame_ours && frame_tag == pending_tag;

  always_ff @(posedge ring_clk) begin
    if (logic_reset) begin
      pending_valid <= 1'b0;
      pending_ready <= 1'b0;
    end else if (in_claim && (!pending_valid || launch)) begin
      pending_valid <= 1'b1;
      pending_ready <= !ring_in_data[7];
    end else if (launch) begin
      pending_valid <= 1'b0;
    end else if (write_data_in) begin
      pending_ready <= 1'b1;
    end else if (pending_valid && !pending_ready) begin
      pending_valid <= 1'b0;                                // the write frame was cut short
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_claim && (!pending_valid || launch)) begin
      pending_addr  <= ring_in_data[5:0];
      pending_write <= ring_in_data[7];
      pending_tag   <= next_tag;
    end
    if (write_data_in) begin
      pending_wdata <= ring_in_data;
    end
  end

  // FOUR-PHASE REQUESTER
  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_WAIT,
    REQUEST_RELEASE
  } request_state_t;

  request_state_t        state;
  logic                  acknowledged;
  logic [2:0]            timer;
  logic [2:0]            settle_count;
  logic                  released;
  logic [2:0]            request_tag;
  logic                  result_valid;
  logic [2:0]            result_tag;
  logic [7:0]            result_data;
  logic                  result_error;
  logic                  consume;

  vwb_sync u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ring_ack),
    .data_out (acknowledged)
  );

  always_comb begin
    released = state == REQUEST_IDLE || (state == REQUEST_RELEASE && !acknowledged && settle_count == 0);
    launch   = released && pending_valid && pending_ready;
  end

  // After a reset the requester starts in release, so an acknowledge still in flight is waited out.
  always_ff @(posedge ring_clk) begin
    if (logic_reset) begin
      state        <= REQUEST_RELEASE;
      ring_req     <= 1'b0;
      timer        <= '0;
      settle_count <= 3'(SETTLE);
    end else begin
      case (state)
        REQUEST_WAIT: begin
          if (acknowledged) begin
            ring_req     <= 1'b0;
            state        <= REQUEST_RELEASE;
            settle_count <= '0;
          end else if (timer == 3'(TIMEOUT - 1)) begin
            ring_req     <= 1'b0;
            state        <= REQUEST_RELEASE;
            settle_count <= 3'(SETTLE);
          end else begin
            timer <= timer + 1'b1;
          end
        end
        default: begin
          if (launch) begin
            ring_req <= 1'b1;
            state    <= REQUEST_WAIT;
            timer    <= '0;
          end else if (released) begin
            state <= REQUEST_IDLE;
          end else if (acknowledged) begin
            settle_count <= '0;
          end else if (settle_count != 0) begin
            settle_count <= settle_count - 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (logic_reset) begin
      result_valid <= 1'b0;
    end else if (state == REQUEST_WAIT && acknowledged) begin
      result_valid <= 1'b1;
    end else if (consume) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      ring_addr   <= pending_addr;
      ring_write  <= pending_write;
      ring_wdata  <= pending_wdata;
      request_tag <= pending_tag;
    end
    if (state == REQUEST_WAIT && acknowledged) begin
      result_tag   <= request_tag;
      result_data  <= ring_rdata;
      result_error <= ring_error;
    end
  end

  // ANSWER INSERTION
  // Bytes 1 and 2 are changed only once the rest of their frame is seen behind them in the delay line,
  // so a frame cut short leaves unchanged. The answer is settled when byte 2 leaves.
  logic                  insert_write;
  logic                  insert_ok;
  logic                  result_match;
  logic                  result_ok;
  logic                  frame_whole;
  logic [7:0]            answer;

  always_comb begin
    result_match = result_valid && result_tag == line_tag[LINE_LAST];
    result_ok    = result_match && !result_error;
    // The last byte of a frame retires its own result and any older one left by a cut frame.
    consume      = line_valid[LINE_LAST] && line_ours[LINE_LAST] && line_position[LINE_LAST] == 2'd3
                   && 3'(line_tag[LINE_LAST] - result_tag) < 3'd5;
    case (line_position[LINE_LAST])
      2'd1:    frame_whole = line_valid[LINE_LAST - 1] && line_valid[LINE_LAST - 2]
                             && line_position[LINE_LAST - 2] == 2'd3;
      2'd2:    frame_whole = line_valid[LINE_LAST - 1] && line_position[LINE_LAST - 1] == 2'd3;
      default: frame_whole = 1'b1;
    endcase
    answer = line_data[LINE_LAST];
    if (line_valid[LINE_LAST] && line_ours[LINE_LAST] && frame_whole) begin
      case (line_position[LINE_LAST])
        2'd1:    answer = line_data[LINE_LAST] | 8'h40;
        2'd2:    answer = result_ok && !insert_write ? result_data : line_data[LINE_LAST];
        2'd3:    answer = {7'b0, !insert_ok};
        default: answer = line_data[LINE_LAST];
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (line_valid[LINE_LAST] && line_ours[LINE_LAST] && line_position[LINE_LAST] == 2'd1) begin
      insert_write <= line_data[LINE_LAST][7];
    end
    if (line_valid[LINE_LAST] && line_ours[LINE_LAST] && line_position[LINE_LAST] == 2'd2) begin
      insert_ok <= result_ok;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (reset_request || logic_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= line_valid[LINE_LAST];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= answer;
  end

endmodule
