// Epoch manager: window state, check and commit pipelines, rollback and replay.
module vwb_epoch_mgr
  import vwb_pkg::*;
(
  input  logic                          clk,
  input  logic                          port_close,
  input  logic                          logic_reset,
  input  logic                          ports_open,

  // SOUTH: CHECK AND COMMIT
  input  logic                          sc_valid,
  output logic                          sc_ready,
  input  logic [LINE_ADDR_W-1:0]        sc_addr,
  input  logic [EPOCH_W-1:0]            sc_epoch,
  output logic                          sc_conflict,
  output logic                          sc_wait,
  input  logic                          ec_valid,
  output logic                          ec_ready,
  input  logic [EPOCH_W-1:0]            ec_epoch,

  // WEST: REPLAY
  output logic                          rp_valid,
  input  logic                          rp_ready,
  output logic [EPOCH_W-1:0]            rp_epoch,

  // WINDOW
  input  logic                          store_taken,
  input  logic [SEQ_W-1:0]              store_seq,
  output logic [SEQ_W-1:0]              oldest_seq,
  output logic [SEQ_W-1:0]              store_epoch_seq,
  output logic                          rollback_active,
  output logic [SEQ_W-1:0]              rollback_seq,
  output logic                          rollback_pulse,    // first cycle of a rollback, a cycle before the banks
  output logic [1:0]                    open_count,

  // CHECK LOOKUP AND BANK CHECKS
  output logic                          lookup_valid,
  output logic [BANK_W-1:0]             lookup_bank,
  output logic [TAG_W-1:0]              lookup_tag,
  output logic [SEQ_W-1:0]              lookup_seq,
  input  logic                          ingress_conflict,
  input  logic                          ingress_wait,
  output logic [BANKS-1:0]              bank_sc_valid,
  input  logic [BANKS-1:0]              bank_sc_conflict,
  input  logic [BANKS-1:0]              bank_sc_wait,

  // EPOCH BROADCAST
  output logic                          ep_commit_valid,
  output logic [SEQ_W-1:0]              ep_commit_seq,
  output logic                          ep_rollback_valid,
  output logic [SEQ_W-1:0]              ep_rollback_seq,
  input  logic [BANKS-1:0]              bank_rollback_done,

  // ERRORS AND EVENTS
  input  logic [1:0]                    error_clear,
  output logic [1:0]                    errors,            // bit 0 commit order, bit 1 commit rolled back
  output logic                          check_event,
  output logic                          conflict_event
);

  // Stage numbers count edges from the pins, as for probes.
  localparam int LAST = CHECK_LATENCY - 1;

  // CHECK INPUT REGISTER
  // A decoded sequence number keeps the code as its low bits and carries into bit 2 when the code wraps below O.
  logic                          check_take;
  logic [BANK_W-1:0]             check_bank;
  logic [SEQ_W-1:0]              check_seq;
  logic [SEQ_W-1:0]              commit_code_seq;

  assign check_take      = sc_valid && sc_ready;
  assign check_bank      = bank_of(sc_addr);
  assign check_seq       = {oldest_seq[EPOCH_W] ^ (sc_epoch < oldest_seq[EPOCH_W-1:0]), sc_epoch};
  assign commit_code_seq = {oldest_seq[EPOCH_W] ^ (ec_epoch < oldest_seq[EPOCH_W-1:0]), ec_epoch};

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      lookup_valid  <= 1'b0;
      bank_sc_valid <= '0;
    end else begin
      lookup_valid  <= check_take;
      bank_sc_valid <= check_take ? BANKS'(1) << check_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bank <= check_bank;
    lookup_tag  <= sc_addr[LINE_ADDR_W-1:3];
    lookup_seq  <= check_seq;
  end

  // CHECK PIPELINE
  logic [LAST:2]                 check_valid_stage;
  logic [LAST:2][SEQ_W-1:0]      check_seq_stage;
  logic [LAST:3]                 ingress_conflict_stage;
  logic [LAST:3]                 ingress_wait_stage;
  logic                          response_conflict;
  logic                          response_wait;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      check_valid_stage <= '0;
    end else begin
      check_valid_stage[2] <= lookup_valid;
      for (int stage = 3; stage <= LAST; stage++) begin
        check_valid_stage[stage] <= check_valid_stage[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    check_seq_stage[2]        <= lookup_seq;
    ingress_conflict_stage[3] <= ingress_conflict;
    ingress_wait_stage[3]     <= ingress_wait;
    for (int stage = 3; stage <= LAST; stage++) begin
      check_seq_stage[stage] <= check_seq_stage[stage - 1];
    end
    for (int stage = 4; stage <= LAST; stage++) begin
      ingress_conflict_stage[stage] <= ingress_conflict_stage[stage - 1];
      ingress_wait_stage[stage]     <= ingress_wait_stage[stage - 1];
    end
  end

  // RESPONSE REGISTER
  // Only the addressed bank answers a check, so a plain OR collects the banks.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      response_conflict <= 1'b0;
      response_wait     <= 1'b0;
    end else begin
      response_conflict <= |bank_sc_conflict;
      response_wait     <= |bank_sc_wait;
    end
  end

  // CHECK RESULT
  logic                          conflict_now;
  logic                          wait_now;
  logic [SEQ_W-1:0]              conflict_seq;
  logic                          rollback_start;
  logic                          handshake;

  always_comb begin
    conflict_now   = check_valid_stage[LAST] && (response_conflict || ingress_conflict_stage[LAST]);
    wait_now       = check_valid_stage[LAST] && (response_wait || ingress_wait_stage[LAST]);
    conflict_seq   = check_seq_stage[LAST];
    rollback_start = conflict_now
                     && (!rollback_active
                         || SEQ_W'(conflict_seq - oldest_seq) < SEQ_W'(rollback_seq - oldest_seq));
    handshake      = rp_valid && rp_ready;
  end

  always_ff @(posedge clk) begin
    if (port_close || logic_reset) begin
      sc_conflict <= 1'b0;
      sc_wait     <= 1'b0;
    end else begin
      sc_conflict <= conflict_now;
      sc_wait     <= wait_now;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      check_event    <= 1'b0;
      conflict_event <= 1'b0;
    end else begin
      check_event    <= check_take;
      conflict_event <= conflict_now;
    end
  end

  // ROLLBACK
  logic [BANKS-1:0][2:0]         done_owed;
  logic                          done_all;
  logic                          checks_in_flight;
  logic                          rollback_next;

  // The banks get the rollback a cycle after it starts, together with the ingress's west copy, so
  // a store leaving the west register in the start cycle still meets it in the bank input register.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      rollback_active   <= 1'b0;
      rollback_seq      <= '0;
      rollback_pulse    <= 1'b0;
      ep_rollback_valid <= 1'b0;
      ep_rollback_seq   <= '0;
    end else begin
      rollback_pulse    <= rollback_start;
      ep_rollback_valid <= rollback_pulse;
      ep_rollback_seq   <= rollback_seq;
      if (rollback_start) begin
        rollback_active <= 1'b1;
        rollback_seq    <= conflict_seq;
      end else if (handshake) begin
        rollback_active <= 1'b0;
      end
    end
  end

  // Each bank pulses ep_rollback_done once per rollback, and an older rollback may follow before it is done.
  always_ff @(posedge clk) begin
    if (logic_reset || !ports_open) begin
      done_owed <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        done_owed[bank] <= done_owed[bank] + 3'(rollback_start) - 3'(bank_rollback_done[bank]);
      end
    end
  end

  always_comb begin
    done_all = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (done_owed[bank] != 0) begin
        done_all = 1'b0;
      end
    end
    checks_in_flight = lookup_valid || check_valid_stage != 0;
    rollback_next    = rollback_start || (rollback_active && !handshake);
  end

  // REPLAY
  always_ff @(posedge clk) begin
    if (port_close || logic_reset) begin
      rp_valid <= 1'b0;
    end else if (handshake) begin
      rp_valid <= 1'b0;
    end else if (rollback_active && !rollback_start && !rollback_pulse && !ep_rollback_valid && done_all
                 && !checks_in_flight) begin
      rp_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rp_epoch <= rollback_seq[EPOCH_W-1:0];
  end

  // STORE EPOCH
  logic [SEQ_W-1:0]              store_epoch_next;

  always_comb begin
    if (handshake) begin
      store_epoch_next = rollback_seq - 1'b1;
    end else if (store_taken) begin
      store_epoch_next = store_seq;
    end else begin
      store_epoch_next = store_epoch_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      store_epoch_seq <= '1;
    end else begin
      store_epoch_seq <= store_epoch_next;
    end
  end

  // COMMIT PIPELINE
  // A commit waits CHECK_LATENCY cycles, so the conflict of every check accepted up to its own
  // cycle is known when it is processed.
  logic                          commit_take;
  logic                          commit_pending;
  logic [SEQ_W-1:0]              commit_seq;
  logic [2:0]                    commit_age;
  logic                          commit_due;
  logic                          commit_in_order;
  logic                          commit_rolled;
  logic                          commit_rolled_now;
  logic                          commit_rolled_seen;
  logic                          take_rolled;
  logic                          commit_apply;
  logic [SEQ_W-1:0]              oldest_next;
  logic                          pending_next;
  logic                          store_lagging;
  logic                          lagging_handshake;
  logic                          lagging_hold;
  logic [3:0]                    lagging_code;

  // S lagging O by two after the edge. The cases are formed from flops, so the store and replay pins
  // only select among them.
  always_comb begin
    commit_take       = ec_valid && ec_ready;
    commit_due        = commit_pending && commit_age == 3'(CHECK_LATENCY - 1);
    commit_in_order   = commit_seq == oldest_seq;
    take_rolled       = rollback_active
                        && SEQ_W'(commit_code_seq - oldest_seq) >= SEQ_W'(rollback_seq - oldest_seq);
    commit_rolled_now = rollback_active && SEQ_W'(commit_seq - oldest_seq) >= SEQ_W'(rollback_seq - oldest_seq);
    commit_rolled     = commit_rolled_seen || commit_rolled_now;
    commit_apply      = commit_due && commit_in_order && !commit_rolled;
    oldest_next       = commit_apply ? oldest_seq + 1'b1 : oldest_seq;
    pending_next      = commit_take || (commit_pending && !commit_due);
    lagging_handshake = SEQ_W'(rollback_seq - 1'b1 - oldest_next) == 3'd6;
    lagging_hold      = SEQ_W'(store_epoch_seq - oldest_next) == 3'd6;
    for (int code = 0; code < 4; code++) begin
      lagging_code[code] = SEQ_W'({store_epoch_seq[EPOCH_W] ^ (EPOCH_W'(code) < store_epoch_seq[EPOCH_W-1:0]),
                                   EPOCH_W'(code)} - oldest_next) == 3'd6;
    end
    if (handshake) begin
      store_lagging = lagging_handshake;
    end else if (store_taken) begin
      store_lagging = lagging_code[store_seq[EPOCH_W-1:0]];
    end else begin
      store_lagging = lagging_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      commit_pending  <= 1'b0;
      commit_age      <= '0;
      oldest_seq      <= '0;
      ep_commit_valid <= 1'b0;
      ep_commit_seq   <= '0;
      errors          <= '0;
    end else begin
      if (commit_take) begin
        commit_pending <= 1'b1;
        commit_age     <= '0;
      end else if (commit_due) begin
        commit_pending <= 1'b0;
      end else if (commit_pending) begin
        commit_age <= commit_age + 1'b1;
      end
      oldest_seq      <= oldest_next;
      ep_commit_valid <= commit_apply;
      ep_commit_seq   <= commit_seq;
      errors[0]       <= (errors[0] && !error_clear[0]) || (commit_due && !commit_in_order);
      errors[1]       <= (errors[1] && !error_clear[1]) || (commit_due && commit_in_order && commit_rolled);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_take) begin
      commit_seq <= commit_code_seq;
    end
  end

  // A rollback of the commit's epoch or an older one at any time from its acceptance to its processing
  // drops it, also when the replay handshake comes first.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      commit_rolled_seen <= 1'b0;
    end else if (commit_take) begin
      commit_rolled_seen <= take_rolled;
    end else if (commit_pending) begin
      commit_rolled_seen <= commit_rolled;
    end
  end

  // READY OUTPUTS
  always_ff @(posedge clk) begin
    if (port_close || logic_reset) begin
      sc_ready <= 1'b0;
      ec_ready <= 1'b0;
    end else begin
      sc_ready <= ports_open && !rollback_next && !conflict_now;
      ec_ready <= ports_open && !pending_next && !store_lagging;
    end
  end

  // EPOCH REGISTER FIELDS
  logic [SEQ_W-1:0]              open_distance;

  always_comb begin
    open_distance = store_epoch_seq - oldest_seq;
    open_count    = open_distance <= 3'd2 ? 2'(open_distance + 1'b1) : 2'd0;
  end

endmodule
