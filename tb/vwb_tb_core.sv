module vwb_tb_core
  import vwb_pkg::*;
  import vwb_tb_pkg::*;
(
  input  logic                    clk,
  input  int                      cycle,
  output logic                    pr0_valid,
  output logic [PROBE_ADDR_W-1:0] pr0_addr,
  output logic [EPOCH_W-1:0]      pr0_epoch,
  input  logic [1:0]              pr0_status,
  input  logic [CHUNK_W-1:0]      pr0_data,
  output logic                    pr1_valid,
  output logic [PROBE_ADDR_W-1:0] pr1_addr,
  output logic [EPOCH_W-1:0]      pr1_epoch,
  input  logic [1:0]              pr1_status,
  input  logic [CHUNK_W-1:0]      pr1_data,
  output logic                    sc_valid,
  input  logic                    sc_ready,
  output logic [LINE_ADDR_W-1:0]  sc_addr,
  output logic [EPOCH_W-1:0]      sc_epoch,
  input  logic                    sc_conflict,
  input  logic                    sc_wait,
  output logic                    ec_valid,
  input  logic                    ec_ready,
  output logic [EPOCH_W-1:0]      ec_epoch
);

  // PROBE SLOTS, ONE PER CYCLE
  typedef struct {
    bit                        valid[2];
    logic [PROBE_ADDR_W-1:0]   addr[2];
    logic [EPOCH_W-1:0]        code[2];
    int                        tag[2];
  } slot_t;

  typedef struct {
    int                        cycle;
    logic [1:0]                status;
    logic [CHUNK_W-1:0]        data;
  } answer_t;

  slot_t       slots[$];
  slot_t       driven[16];                 // by cycle, to match the answers
  answer_t     answers[int];               // by probe tag
  int          next_tag = 1;
  bit          keep_answers = 1;

  // CHECKS AND COMMITS
  typedef struct {
    line_t                line;
    logic [EPOCH_W-1:0]   code;
    int                   tag;
    int                   accept_cycle;
    bit                   conflict;
    bit                   wait_flag;
  } check_t;

  check_t      checks[$];
  check_t      check_shown;
  check_t      in_flight[16];
  bit          in_flight_valid[16];
  check_t      check_done[int];            // by check tag
  int          next_check_tag = 1;
  int          checks_accepted = 0;
  int          last_check_cycle = -1;
  bit          check_paused = 0;

  logic [EPOCH_W-1:0] commits[$];
  logic [EPOCH_W-1:0] commit_shown;
  int          commits_accepted = 0;
  int          last_commit_cycle = -1;
  bit          commit_paused = 0;

  initial begin
    pr0_valid = 1'b0;
    pr0_addr  = '0;
    pr0_epoch = '0;
    pr1_valid = 1'b0;
    pr1_addr  = '0;
    pr1_epoch = '0;
    sc_valid  = 1'b0;
    sc_addr   = '0;
    sc_epoch  = '0;
    ec_valid  = 1'b0;
    ec_epoch  = '0;
    for (int i = 0; i < 16; i++) begin
      in_flight_valid[i] = 1'b0;
      driven[i].valid[0] = 1'b0;
      driven[i].valid[1] = 1'b0;
    end
  end

  // Queue one cycle of probes; returns the tags through the slot.
  function automatic void push_slot(input bit valid0, input logic [PROBE_ADDR_W-1:0] addr0,
                                    input logic [EPOCH_W-1:0] code0, input bit valid1,
                                    input logic [PROBE_ADDR_W-1:0] addr1, input logic [EPOCH_W-1:0] code1,
                                    output int tag0, output int tag1);
    slot_t slot;
    slot.valid[0] = valid0;
    slot.addr[0]  = addr0;
    slot.code[0]  = code0;
    slot.valid[1] = valid1;
    slot.addr[1]  = addr1;
    slot.code[1]  = code1;
    slot.tag[0]   = valid0 ? next_tag : 0;
    next_tag += valid0 ? 1 : 0;
    slot.tag[1]   = valid1 ? next_tag : 0;
    next_tag += valid1 ? 1 : 0;
    tag0 = slot.tag[0];
    tag1 = slot.tag[1];
    slots.push_back(slot);
  endfunction

  function automatic int push_check(input line_t line, input logic [EPOCH_W-1:0] code);
    check_t item;
    item.line = line;
    item.code = code;
    item.tag = next_check_tag;
    item.accept_cycle = -1;
    item.conflict = 1'b0;
    item.wait_flag = 1'b0;
    next_check_tag++;
    checks.push_back(item);
    return item.tag;
  endfunction

  function automatic void push_commit(input logic [EPOCH_W-1:0] code);
    commits.push_back(code);
  endfunction

  // TRANSFERS AND ANSWERS AT THE RISING EDGE
  always @(posedge clk) begin
    automatic int slot_index = cycle % 16;
    automatic int answer_index = (cycle - PROBE_LATENCY + 16) % 16;

    driven[slot_index].valid[0] = pr0_valid;
    driven[slot_index].valid[1] = pr1_valid;
    for (int port = 0; port < 2; port++) begin
      if (keep_answers && cycle >= PROBE_LATENCY && driven[answer_index].valid[port] &&
          driven[answer_index].tag[port] != 0) begin
        answer_t answer;
        answer.cycle  = cycle - PROBE_LATENCY;
        answer.status = port == 0 ? pr0_status : pr1_status;
        answer.data   = port == 0 ? pr0_data : pr1_data;
        answers[driven[answer_index].tag[port]] = answer;
      end
    end
    driven[answer_index].valid[0] = 1'b0;
    driven[answer_index].valid[1] = 1'b0;

    if (in_flight_valid[answer_index]) begin
      check_t done;
      done = in_flight[answer_index];
      done.conflict = sc_conflict;
      done.wait_flag = sc_wait;
      if (keep_answers)
        check_done[done.tag] = done;
      in_flight_valid[answer_index] = 1'b0;
    end
    if (sc_valid && sc_ready) begin
      check_shown.accept_cycle = cycle;
      in_flight[slot_index] = check_shown;
      in_flight_valid[slot_index] = 1'b1;
      checks_accepted++;
      last_check_cycle = cycle;
      if (checks.size() > 0 && checks[0].tag == check_shown.tag)
        void'(checks.pop_front());
    end

    if (ec_valid && ec_ready) begin
      commits_accepted++;
      last_commit_cycle = cycle;
      if (commits.size() > 0)
        void'(commits.pop_front());
    end
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk) begin
    automatic int slot_index = cycle % 16;

    if (slots.size() > 0) begin
      slot_t slot;
      slot = slots.pop_front();
      driven[slot_index].tag[0] = slot.tag[0];
      driven[slot_index].tag[1] = slot.tag[1];
      pr0_valid <= slot.valid[0];
      pr0_addr  <= slot.valid[0] ? slot.addr[0] : '0;
      pr0_epoch <= slot.valid[0] ? slot.code[0] : '0;
      pr1_valid <= slot.valid[1];
      pr1_addr  <= slot.valid[1] ? slot.addr[1] : '0;
      pr1_epoch <= slot.valid[1] ? slot.code[1] : '0;
    end else begin
      driven[slot_index].tag[0] = 0;
      driven[slot_index].tag[1] = 0;
      pr0_valid <= 1'b0;
      pr0_addr  <= '0;
      pr0_epoch <= '0;
      pr1_valid <= 1'b0;
      pr1_addr  <= '0;
      pr1_epoch <= '0;
    end

    if (!check_paused && checks.size() > 0) begin
      check_shown = checks[0];
      sc_valid <= 1'b1;
      sc_addr  <= check_shown.line;
      sc_epoch <= check_shown.code;
    end else begin
      sc_valid <= 1'b0;
      sc_addr  <= '0;
      sc_epoch <= '0;
    end

    if (!commit_paused && commits.size() > 0) begin
      commit_shown = commits[0];
      ec_valid <= 1'b1;
      ec_epoch <= commit_shown;
    end else begin
      ec_valid <= 1'b0;
      ec_epoch <= '0;
    end
  end

endmodule
