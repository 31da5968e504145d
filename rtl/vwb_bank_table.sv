// Version table of one bank with its pointers, epoch updates and store-check compare.
module vwb_bank_table
  import vwb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // STORE
  input  logic                            store_valid,
  input  logic [TAG_W-1:0]                store_tag,
  input  logic [SEQ_W-1:0]                store_seq,
  output logic                            store_accept,      // allocated at this edge
  output logic                            store_squash,      // squashed on arrival
  output logic [SLOT_W-1:0]               store_slot,

  // EPOCHS
  input  logic                            commit_valid,
  input  logic [SEQ_W-1:0]                commit_seq,
  input  logic                            rollback_valid,
  input  logic [SEQ_W-1:0]                rollback_seq,

  // SRAM WRITES
  input  logic                            write_valid,
  input  logic [SLOT_W-1:0]               write_slot,
  input  logic                            write_half,

  // DRAIN
  input  logic                            drain_start,
  input  logic                            drain_done,
  output logic                            drain_ready,
  output logic [SLOT_W-1:0]               drain_slot,
  output logic [TAG_W-1:0]                drain_tag,

  // CHECK
  input  logic                            check_valid,
  input  logic [TAG_W-1:0]                check_tag,
  input  logic [SEQ_W-1:0]                check_seq,
  output logic                            check_conflict,    // third edge after check_valid
  output logic                            check_wait,

  // ENTRIES
  output logic [VERSIONS-1:0]             entry_valid,
  output logic [VERSIONS-1:0][TAG_W-1:0]  entry_tag,
  output logic [VERSIONS-1:0][SEQ_W-1:0]  entry_seq,
  output logic [VERSIONS-1:0]             entry_committed,
  output logic [VERSIONS-1:0][1:0]        entry_written,
  output logic [VERSIONS-1:0]             below_tail,        // slot index below the tail

  // STATUS
  output logic                            st_free,
  output logic                            busy
);

  localparam int FREE_W = $clog2(VERSIONS + 3);

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(VERSIONS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // STATE
  logic [VERSIONS-1:0] entry_draining;
  logic [SLOT_W-1:0]   tail;
  logic [SLOT_W-1:0]   head;
  logic [SLOT_W-1:0]   drain_pointer;
  logic [SEQ_W-1:0]    last_committed;

  // ARRIVAL
  logic [SEQ_W-1:0]    committed_seq;                     // last committed after this edge
  logic                store_committed;

  assign committed_seq = commit_valid ? commit_seq : last_committed;
  assign store_committed = SEQ_W'(committed_seq - store_seq) < 3'd4;

  assign store_squash = store_valid && rollback_valid && !store_committed && seq_same_or_younger(store_seq, rollback_seq);
  assign store_accept = store_valid && !store_squash;
  assign store_slot = tail;

  // ROLLBACK
  logic [VERSIONS-1:0] squash;                            // freed by the rollback at this edge
  logic [VERSIONS-1:0] squash_first;
  logic [SLOT_W-1:0]   squash_slot;
  logic                squash_found;

  always_comb begin
    for (int slot = 0; slot < VERSIONS; slot++)
      squash[slot] = rollback_valid && entry_valid[slot] && !entry_committed[slot] && seq_same_or_younger(entry_seq[slot], rollback_seq);
  end

  // First slot of the squashed run, the new tail
  always_comb begin
    squash_slot = '0;
    for (int slot = 0; slot < VERSIONS; slot++) begin
      squash_first[slot] = squash[slot] && !squash[(slot + VERSIONS - 1) % VERSIONS];
      if (squash_first[slot])
        squash_slot = squash_slot | SLOT_W'(slot);
    end
  end

  assign squash_found = |squash_first;

  // PER-SLOT EVENTS
  logic [VERSIONS-1:0] allocate;
  logic [VERSIONS-1:0] commit_hit;

  always_comb begin
    for (int slot = 0; slot < VERSIONS; slot++) begin
      allocate[slot] = store_accept && tail == SLOT_W'(slot);
      commit_hit[slot] = commit_valid && entry_valid[slot] && entry_seq[slot] == commit_seq;
    end
  end

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_committed <= '0;
      entry_draining <= '0;
      entry_written <= '0;
    end else begin
      for (int slot = 0; slot < VERSIONS; slot++) begin
        if (allocate[slot]) begin
          entry_valid[slot] <= 1'b1;
          entry_committed[slot] <= store_committed;
          entry_draining[slot] <= 1'b0;
          entry_written[slot] <= 2'b00;
        end else begin
          if (squash[slot] || (drain_done && head == SLOT_W'(slot)))
            entry_valid[slot] <= 1'b0;
          if (commit_hit[slot])
            entry_committed[slot] <= 1'b1;
          if (drain_start && drain_pointer == SLOT_W'(slot))
            entry_draining[slot] <= 1'b1;
          if (write_valid && write_slot == SLOT_W'(slot))
            entry_written[slot][write_half] <= 1'b1;
        end
      end
    end
  end

  // ENTRY TAG AND SEQUENCE
  for (genvar slot = 0; slot < VERSIONS; slot++) begin : g_entry
    logic             entry_clk;
    logic [TAG_W-1:0] tag;
    logic [SEQ_W-1:0] seq;

    vwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[slot]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= store_tag;
      seq <= store_seq;
    end

    assign entry_tag[slot] = tag;
    assign entry_seq[slot] = seq;
  end

  // POINTERS
  // Stores reach the bank in epoch order, so a store that survives a rollback never
  // follows a squashed version and allocation never meets a squash of the tail.
  logic [SLOT_W-1:0]   tail_next;
  logic [VERSIONS-1:0] below_tail_alloc;
  logic [VERSIONS-1:0] below_tail_squash;
  logic [VERSIONS-1:0] below_tail_next;

  always_comb begin
    if (store_accept)
      tail_next = next_slot(tail);
    else if (squash_found)
      tail_next = squash_slot;
    else
      tail_next = tail;
  end

  // Thermometer of the next tail, one per case so the late decision selects last
  always_comb begin
    for (int slot = 0; slot < VERSIONS; slot++) begin
      below_tail_alloc[slot] = SLOT_W'(slot) < next_slot(tail);
      below_tail_squash[slot] = SLOT_W'(slot) < squash_slot;
    end

    if (store_accept)
      below_tail_next = below_tail_alloc;
    else if (squash_found)
      below_tail_next = below_tail_squash;
    else
      below_tail_next = below_tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      below_tail <= '0;
      drain_pointer <= '0;
      last_committed <= 3'd7;
    end else begin
      tail <= tail_next;
      below_tail <= below_tail_next;

      if (drain_done)
        head <= next_slot(head);

      if (drain_start)
        drain_pointer <= next_slot(drain_pointer);

      if (commit_valid)
        last_committed <= commit_seq;
    end
  end

  // DRAIN CANDIDATE
  // Committed versions form a prefix of the table, so the oldest one not yet draining
  // is always at the drain pointer.
  assign drain_slot = drain_pointer;
  assign drain_tag = entry_tag[drain_pointer];
  assign drain_ready = entry_valid[drain_pointer] && entry_committed[drain_pointer] && !entry_draining[drain_pointer] && (&entry_written[drain_pointer]);

  // CHECK COMPARE
  logic [VERSIONS-1:0] check_match;
  logic [VERSIONS-1:0] check_conflict_hit;
  logic [VERSIONS-1:0] check_wait_hit;
  logic                check_valid_1;
  logic [VERSIONS-1:0] check_conflict_1;
  logic [VERSIONS-1:0] check_wait_1;
  logic                check_conflict_2;
  logic                check_wait_2;

  always_comb begin
    for (int slot = 0; slot < VERSIONS; slot++) begin
      check_match[slot] = entry_valid[slot] && entry_tag[slot] == check_tag;
      check_conflict_hit[slot] = check_match[slot] && !entry_committed[slot] && seq_same_or_younger(entry_seq[slot], check_seq);
      check_wait_hit[slot] = check_match[slot] && (entry_committed[slot] || seq_older(entry_seq[slot], check_seq));
    end
  end

  always_ff @(posedge clk) begin
    check_conflict_1 <= check_conflict_hit;
    check_wait_1 <= check_wait_hit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_1 <= 1'b0;
      check_conflict_2 <= 1'b0;
      check_wait_2 <= 1'b0;
      check_conflict <= 1'b0;
      check_wait <= 1'b0;
    end else begin
      check_valid_1 <= check_valid;
      check_conflict_2 <= check_valid_1 && |check_conflict_1;
      check_wait_2 <= check_valid_1 && |check_wait_1;
      check_conflict <= check_conflict_2;
      check_wait <= check_wait_2;
    end
  end

  // FREE PULSES
  // The squashed versions run from the first squashed slot to the old tail, so their
  // count is a pointer difference. A squash without a first slot has freed every entry.
  logic              squash_found_1;
  logic              squash_all_1;
  logic [SLOT_W-1:0] squash_slot_1;
  logic [SLOT_W-1:0] squash_tail_1;
  logic [SLOT_W:0]   squash_run;
  logic [FREE_W-1:0] squash_count;                       // counted two edges after the rollback
  logic              arrival_squash_1;
  logic              drain_done_1;
  logic              free_any;
  logic [FREE_W-1:0] free_owed;

  always_ff @(posedge clk) begin
    squash_slot_1 <= squash_slot;
    squash_tail_1 <= tail;
  end

  always_comb begin
    squash_run = {1'b0, squash_tail_1} - {1'b0, squash_slot_1};
    if (squash_run[SLOT_W])
      squash_run = squash_run + (SLOT_W + 1)'(VERSIONS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_found_1 <= 1'b0;
      squash_all_1 <= 1'b0;
      squash_count <= '0;
      arrival_squash_1 <= 1'b0;
      drain_done_1 <= 1'b0;
    end else begin
      squash_found_1 <= squash_found;
      squash_all_1 <= |squash && !squash_found;
      arrival_squash_1 <= store_squash;
      drain_done_1 <= drain_done;
      if (squash_found_1)
        squash_count <= FREE_W'(squash_run);
      else if (squash_all_1)
        squash_count <= FREE_W'(VERSIONS);
      else
        squash_count <= '0;
    end
  end

  assign free_any = free_owed != '0 || squash_count != '0 || arrival_squash_1 || drain_done_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_owed <= '0;
      st_free <= 1'b0;
    end else begin
      st_free <= free_any;
      free_owed <= free_owed + squash_count + FREE_W'(arrival_squash_1) + FREE_W'(drain_done_1) - FREE_W'(free_any);
    end
  end

  // BUSY
  assign busy = free_any || st_free || squash_found_1 || squash_all_1 || check_valid_1 || check_conflict_2 || check_wait_2 || check_conflict || check_wait;

endmodule
