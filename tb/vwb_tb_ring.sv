module vwb_tb_ring
  import vwb_pkg::*;
  import vwb_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [7:0]  ring_in_data,
  input  logic        ring_out_valid,
  input  logic [7:0]  ring_out_data
);

  typedef struct {
    bit          valid;
    logic [7:0]  data;
    int          frame;
    int          position;
  } slot_t;

  typedef struct {
    logic [7:0]  bytes[4];
    bit          for_node;
    bit          answered;
    bit          lost;
    logic [7:0]  answer_data;
    logic [7:0]  answer_status;
  } frame_t;

  typedef struct {
    bit          valid;
    logic [7:0]  data;
    int          frame;
    int          position;
    bit          lost;
    bit          maybe;                    // at the closing edge, which may be the second or the third
  } seen_t;

  slot_t       slots[$];
  slot_t       shown;
  frame_t      frames[int];
  seen_t       history[32];
  int          next_frame = 1;
  int          ring_cycle = 0;
  int          errors = 0;
  int          frames_checked = 0;
  int          bytes_checked = 0;

  // RESET TRACKING
  bit          armed = 0;
  bit          in_reset = 0;
  int          fall_cycle = -1000;
  int          rise_cycle = -1000;
  int          arm_cycle = NEVER;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    shown.valid   = 1'b0;
    for (int i = 0; i < 32; i++) begin
      history[i].valid = 1'b0;
      history[i].lost = 1'b0;
      history[i].maybe = 1'b0;
    end
  end

  // A frame of fewer than four bytes is cut short and passes unchanged.
  function automatic int send_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                                    input logic [7:0] b3, input int gap, input int length = 4);
    frame_t frame;
    int id;
    id = next_frame;
    next_frame++;
    frame.bytes[0] = b0;
    frame.bytes[1] = b1;
    frame.bytes[2] = b2;
    frame.bytes[3] = b3;
    frame.for_node = (b0 == RING_NODE_ID) && !b1[6] && length == 4;
    frame.answered = 1'b0;
    frame.lost = 1'b0;
    frame.answer_data = '0;
    frame.answer_status = '0;
    frames[id] = frame;
    for (int position = 0; position < length; position++) begin
      slot_t slot;
      slot.valid = 1'b1;
      slot.data = frame.bytes[position];
      slot.frame = id;
      slot.position = position;
      slots.push_back(slot);
    end
    for (int i = 0; i < gap; i++) begin
      slot_t slot;
      slot.valid = 1'b0;
      slot.data = '0;
      slot.frame = 0;
      slot.position = 0;
      slots.push_back(slot);
    end
    return id;
  endfunction

  function automatic bit idle();
    return slots.size() == 0;
  endfunction

  // Register access through a frame to this node; status is 8'hff when no answer came back.
  task automatic access(input bit write, input logic [5:0] address, input logic [7:0] value,
                        output logic [7:0] data, output logic [7:0] status);
    int id;
    int waited;
    id = send_frame(RING_NODE_ID, {write, 1'b0, address}, write ? value : 8'h00, 8'h00, 1);
    waited = 0;
    while (!frames[id].answered && !frames[id].lost && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    data = frames[id].answer_data;
    status = frames[id].answered ? frames[id].answer_status : 8'hff;
  endtask

  task automatic wait_idle();
    while (slots.size() > 0)
      @(posedge ring_clk);
    repeat (RING_DELAY + 2)
      @(posedge ring_clk);
  endtask

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR ring cycle %0d: %s", ring_cycle, text);
  endfunction

  // SAMPLE AND CHECK AT THE RISING EDGE
  always @(posedge ring_clk) begin
    automatic int index = ring_cycle % 32;
    automatic int out_index = (ring_cycle - RING_DELAY + 32) % 32;

    // reset of the ring domain
    if (!ring_rst_n && !in_reset) begin
      in_reset = 1'b1;
      fall_cycle = ring_cycle;
      for (int back = 1; back <= 5; back++) begin
        automatic int earlier = (ring_cycle - back + 32) % 32;
        history[earlier].lost = back <= 4;
        history[earlier].maybe = back == 5;
        if (history[earlier].valid && frames.exists(history[earlier].frame))
          frames[history[earlier].frame].lost = 1'b1;
      end
    end
    if (ring_rst_n && in_reset) begin
      in_reset = 1'b0;
      rise_cycle = ring_cycle;
    end
    if (!armed && !ring_rst_n && ring_cycle >= fall_cycle + 3) begin
      armed = 1'b1;
      arm_cycle = ring_cycle;
    end

    history[index].valid = ring_in_valid;
    history[index].data = ring_in_data;
    history[index].frame = shown.frame;
    history[index].position = shown.position;
    history[index].lost = in_reset || (ring_cycle <= rise_cycle + 2);
    history[index].maybe = 1'b0;
    if (ring_in_valid && shown.frame != 0 && frames.exists(shown.frame) && history[index].lost)
      frames[shown.frame].lost = 1'b1;

    if (armed && ring_cycle >= arm_cycle + RING_DELAY) begin
      seen_t entry;
      entry = history[out_index];
      if (entry.maybe && !ring_out_valid) begin
        // closed one edge earlier
      end else if (!entry.valid || entry.lost) begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid high with no byte due (data %02h)", ring_out_data));
      end else if (!ring_out_valid) begin
        fail($sformatf("byte %02h of frame %0d did not come out after %0d ring cycles", entry.data, entry.frame,
                       RING_DELAY));
        if (frames.exists(entry.frame))
          frames[entry.frame].lost = 1'b1;
      end else begin
        bytes_checked++;
        if (!frames.exists(entry.frame) || !frames[entry.frame].for_node) begin
          if (ring_out_data != entry.data)
            fail($sformatf("passed byte changed: %02h in, %02h out", entry.data, ring_out_data));
        end else begin
          case (entry.position)
            0: if (ring_out_data != entry.data)
                 fail($sformatf("answer byte0 %02h, expected %02h", ring_out_data, entry.data));
            1: if (ring_out_data != (entry.data | 8'h40))
                 fail($sformatf("answer byte1 %02h, expected %02h", ring_out_data, entry.data | 8'h40));
            2: frames[entry.frame].answer_data = ring_out_data;
            default: begin
              if (ring_out_data != 8'h00 && ring_out_data != 8'h01)
                fail($sformatf("answer status %02h is neither done nor error", ring_out_data));
              if (ring_out_data == 8'h01 && frames[entry.frame].answer_data != frames[entry.frame].bytes[2])
                fail($sformatf("error answer with data %02h, expected the request's %02h",
                               frames[entry.frame].answer_data, frames[entry.frame].bytes[2]));
              frames[entry.frame].answer_status = ring_out_data;
              if (!frames[entry.frame].lost) begin
                frames[entry.frame].answered = 1'b1;
                frames_checked++;
              end
            end
          endcase
        end
      end
    end

    ring_cycle++;
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge ring_clk) begin
    if (slots.size() > 0) begin
      shown = slots.pop_front();
      ring_in_valid <= shown.valid;
      ring_in_data  <= shown.data;
    end else begin
      shown.valid = 1'b0;
      shown.frame = 0;
      shown.position = 0;
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
  end

endmodule
