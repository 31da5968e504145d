// Store queue of one bank: lines waiting for their two SRAM writes.
module vwb_bank_queue
  import vwb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // STORE
  input  logic                  store_valid,           // allocated in the table
  input  logic [SLOT_W-1:0]     store_slot,
  input  logic [SEQ_W-1:0]      store_seq,
  input  logic [LINE_W-1:0]     store_data,
  input  logic                  store_squash,          // squashed on arrival

  // ROLLBACK
  input  logic                  rollback_valid,
  input  logic [SEQ_W-1:0]      rollback_seq,
  input  logic [VERSIONS-1:0]   entry_committed,

  // SRAM
  output logic                  write_request,
  output logic [5:0]            write_address,
  output logic [HALF_W-1:0]     write_data,
  input  logic                  write_grant,

  // STATUS
  output logic                  st_credit,
  output logic                  busy
);

  localparam int POINTER_W = $clog2(QUEUE_LINES);
  localparam int COUNT_W   = $clog2(QUEUE_LINES + 1);
  localparam int CREDIT_W  = $clog2(QUEUE_LINES + 3);

  // STATE
  logic [QUEUE_LINES-1:0][SLOT_W-1:0] line_slot;
  logic [QUEUE_LINES-1:0][SEQ_W-1:0]  line_seq;
  logic [QUEUE_LINES-1:0][LINE_W-1:0] line_data;
  logic [POINTER_W-1:0]               read_pointer;
  logic [COUNT_W-1:0]                 count;
  logic                               write_half;

  // APPEND
  logic [POINTER_W-1:0]   append_pointer;
  logic [QUEUE_LINES-1:0] append;

  assign append_pointer = read_pointer + POINTER_W'(count);

  always_comb begin
    for (int line = 0; line < QUEUE_LINES; line++)
      append[line] = store_valid && append_pointer == POINTER_W'(line);
  end

  for (genvar line = 0; line < QUEUE_LINES; line++) begin : g_line
    logic              line_clk;
    logic [SLOT_W-1:0] slot;
    logic [SEQ_W-1:0]  seq;
    logic [LINE_W-1:0] data;

    vwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (append[line]),
      .test_enable (test_mode),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      slot <= store_slot;
      seq <= store_seq;
      data <= store_data;
    end

    assign line_slot[line] = slot;
    assign line_seq[line] = seq;
    assign line_data[line] = data;
  end

  // ROLLBACK DROP
  // A line is dropped exactly when the table squashes its version. Squashed versions are
  // the youngest, so the dropped lines are the youngest too.
  logic [QUEUE_LINES-1:0] occupied;
  logic [QUEUE_LINES-1:0] drop;
  logic [COUNT_W-1:0]     drop_count;
  logic                   head_drop;

  always_comb begin
    for (int line = 0; line < QUEUE_LINES; line++) begin
      logic [POINTER_W-1:0] distance;
      distance = POINTER_W'(line) - read_pointer;
      occupied[line] = COUNT_W'(distance) < count;
      drop[line] = rollback_valid && occupied[line] && !entry_committed[line_slot[line]] && seq_same_or_younger(line_seq[line], rollback_seq);
    end
  end

  assign drop_count = COUNT_W'($countones(drop));
  assign head_drop = drop[read_pointer];

  // WRITE
  logic write_last;
  logic pop;

  assign write_request = count != '0;
  assign write_address = {line_slot[read_pointer], write_half};
  assign write_data = line_data[read_pointer][write_half * HALF_W +: HALF_W];

  assign write_last = write_grant && write_half;
  assign pop = write_last && !head_drop;

  // The write grant comes late from the probe select, so pop enters the count last.
  logic [COUNT_W-1:0] count_kept;

  assign count_kept = count - drop_count + COUNT_W'(store_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count <= '0;
      write_half <= 1'b0;
    end else begin
      if (pop)
        count <= count_kept - 1'b1;
      else
        count <= count_kept;

      if (pop)
        read_pointer <= read_pointer + 1'b1;

      if (head_drop || write_last)
        write_half <= 1'b0;
      else if (write_grant)
        write_half <= 1'b1;
    end
  end

  // CREDIT PULSES
  // Freed lines are counted one edge after they leave.
  logic [COUNT_W-1:0]  drop_count_1;
  logic                pop_1;
  logic                arrival_squash_1;
  logic                credit_any;
  logic [CREDIT_W-1:0] credit_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count_1 <= '0;
      pop_1 <= 1'b0;
      arrival_squash_1 <= 1'b0;
    end else begin
      drop_count_1 <= drop_count;
      pop_1 <= pop;
      arrival_squash_1 <= store_squash;
    end
  end

  assign credit_any = credit_owed != '0 || drop_count_1 != '0 || pop_1 || arrival_squash_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
      st_credit <= 1'b0;
    end else begin
      st_credit <= credit_any;
      credit_owed <= credit_owed + CREDIT_W'(drop_count_1) + CREDIT_W'(pop_1) + CREDIT_W'(arrival_squash_1) - CREDIT_W'(credit_any);
    end
  end

  // BUSY
  assign busy = count != '0 || credit_any || st_credit;

endmodule
