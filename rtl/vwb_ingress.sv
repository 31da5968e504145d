// Store ingress: skid buffer, epoch decode, bank credits, store bus and the ingress compare.
module vwb_ingress
  import vwb_pkg::*;
(
  input  logic                          clk,
  input  logic                          port_close,
  input  logic                          logic_reset,
  input  logic                          ports_open,

  // WEST PORT
  input  logic                          st_valid,
  output logic                          st_ready,
  input  logic [LINE_ADDR_W-1:0]        st_addr,
  input  logic [EPOCH_W-1:0]            st_epoch,
  input  logic [LINE_W-1:0]             st_data,

  // EPOCHS
  input  logic [SEQ_W-1:0]              oldest_seq,
  input  logic [SEQ_W-1:0]              store_epoch_seq,
  input  logic                          rollback_active,
  input  logic                          rollback_pulse,    // a cycle ahead of the bank broadcast
  input  logic [SEQ_W-1:0]              rollback_seq,
  input  logic                          commit_valid,      // commit broadcast, in the first cycle of the new O
  input  logic [SEQ_W-1:0]              commit_seq,
  output logic                          store_taken,
  output logic [SEQ_W-1:0]              store_seq,

  // STORE BUS
  output logic [BANKS-1:0]              bank_st_valid,
  output logic [TAG_W-1:0]              bus_tag,
  output logic [SEQ_W-1:0]              bus_seq,
  output logic [LINE_W-1:0]             bus_data,
  input  logic [BANKS-1:0]              bank_st_credit,
  input  logic [BANKS-1:0]              bank_st_free,

  // INGRESS COMPARE
  input  logic [2:0]                    lookup_valid,      // probe 0, probe 1, check
  input  logic [2:0][BANK_W-1:0]        lookup_bank,
  input  logic [2:0][TAG_W-1:0]         lookup_tag,
  input  logic [2:0][SEQ_W-1:0]         lookup_seq,
  output logic [2:0]                    lookup_older,      // a held store of the line is older
  output logic                          check_younger,     // a held uncommitted store is the check's epoch or younger

  output logic                          store_event
);

  localparam int HELD = 4;                                 // skid entries, west and column bus registers
  localparam int ENTRY_CREDIT_W = $clog2(VERSIONS + 1);
  localparam int QUEUE_CREDIT_W = $clog2(QUEUE_LINES + 1);

  // WEST COPIES
  // The skid buffer and the west register squash with the rollback as the banks receive it, from copies
  // registered at the west end, so no path runs from the column into the skid's enables.
  logic                          west_rollback;
  logic [SEQ_W-1:0]              west_rollback_seq;
  logic [SEQ_W-1:0]              west_committed_seq;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      west_rollback <= 1'b0;
    end else begin
      west_rollback <= rollback_pulse;
    end
  end

  always_ff @(posedge clk) begin
    west_rollback_seq  <= rollback_seq;
    west_committed_seq <= oldest_seq - 1'b1;
  end

  // INPUT DECODE
  // The sequence number keeps the code as its low bits and carries into bit 2 when the code wraps below S.
  // Late and beyond-window marks are formed per code from S and O, so st_epoch only selects among them.
  logic                          accept;
  logic                          keep;
  logic [TAG_W-1:0]              new_tag;
  logic [BANK_W-1:0]             new_bank;
  logic [SEQ_W-1:0]              new_seq;
  logic                          new_committed;
  logic                          new_ahead;
  logic [3:0][SEQ_W-1:0]         code_seq;
  logic [3:0]                    code_late;
  logic [3:0]                    code_ahead;

  always_comb begin
    for (int code = 0; code < 4; code++) begin
      code_seq[code]   = {store_epoch_seq[EPOCH_W] ^ (EPOCH_W'(code) < store_epoch_seq[EPOCH_W-1:0]), EPOCH_W'(code)};
      code_late[code]  = SEQ_W'(oldest_seq - code_seq[code]) inside {3'd1, 3'd2};
      code_ahead[code] = SEQ_W'(code_seq[code] - oldest_seq) inside {3'd3, 3'd4, 3'd5};
    end
    accept        = st_valid && st_ready;
    keep          = accept && !rollback_active;         // the old stream is discarded during a rollback
    new_tag       = st_addr[LINE_ADDR_W-1:3];
    new_bank      = bank_of(st_addr);
    new_seq       = {store_epoch_seq[EPOCH_W] ^ (st_epoch < store_epoch_seq[EPOCH_W-1:0]), st_epoch};
    new_committed = code_late[st_epoch];
    new_ahead     = code_ahead[st_epoch];
  end

  assign store_taken = keep;
  assign store_seq   = new_seq;

  // SKID BUFFER
  logic [1:0]                    entry_valid;
  logic [1:0][TAG_W-1:0]         entry_tag;
  logic [1:0][BANK_W-1:0]        entry_bank;
  logic [1:0][SEQ_W-1:0]         entry_seq;
  logic [1:0][LINE_W-1:0]        entry_data;
  logic [1:0]                    entry_committed;       // older than every core operation
  logic [1:0]                    entry_ahead;           // beyond the window, younger than every core operation
  logic [1:0]                    entry_hold;            // accepted beyond the window, holds st_ready low
  logic [1:0]                    entry_fresh;           // loaded at the last edge, unseen by that cycle's check
  logic [1:0]                    committed_kept;
  logic [1:0]                    ahead_kept;

  // BANK CREDITS
  logic [BANKS-1:0][QUEUE_CREDIT_W-1:0] queue_credit;
  logic [BANKS-1:0][ENTRY_CREDIT_W-1:0] entry_credit;
  logic [BANKS-1:0]              credit_back;
  logic [BANKS-1:0]              free_back;
  logic [BANKS-1:0]              credit_take;
  logic [BANKS-1:0]              squash_return;

  // ISSUE
  logic                          head_has_credit;
  logic [1:0]                    entry_squash;
  logic                          issue;
  logic                          remain_head;
  logic                          remain_tail;
  logic                          hold_next;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      committed_kept[entry] = entry_committed[entry] || (commit_valid && commit_seq == entry_seq[entry]);
      ahead_kept[entry]     = entry_ahead[entry] && SEQ_W'(entry_seq[entry] - oldest_seq) > 3'd2;
      entry_squash[entry]   = west_rollback && !entry_committed[entry]
                              && (entry_ahead[entry] || seq_same_or_younger(entry_seq[entry], west_rollback_seq));
    end
    head_has_credit = queue_credit[entry_bank[0]] != 0 && entry_credit[entry_bank[0]] != 0;
    issue           = entry_valid[0] && !entry_ahead[0] && head_has_credit && !entry_squash[0];
    remain_head     = entry_valid[0] && !issue && !entry_squash[0];
    remain_tail     = entry_valid[1] && !entry_squash[1];
    hold_next       = (remain_head && entry_hold[0]) || (remain_tail && entry_hold[1]) || (keep && new_ahead);
    credit_take     = issue ? BANKS'(1) << entry_bank[0] : '0;
  end

  // A ready store can only meet one held entry, so at most two remain after the edge. The free entry
  // loads the pins whenever st_ready is high, so st_valid drives no data enable.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= remain_head || remain_tail || keep;
      entry_valid[1] <= (remain_head && remain_tail) || ((remain_head || remain_tail) && keep);
    end
  end

  // A check is ordered before a store accepted in its own cycle, so the store that enters the skid buffer at the
  // check's lookup edge is left out of its compare. The core's check of a rolled-back epoch, held until sc_ready
  // rises after the handshake, thereby never sees the first replayed stores.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      entry_fresh <= '0;
    end else begin
      entry_fresh[0] <= keep && !remain_head && !remain_tail;
      entry_fresh[1] <= keep && (remain_head || remain_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (!remain_head && remain_tail) begin
      entry_tag[0]  <= entry_tag[1];
      entry_bank[0] <= entry_bank[1];
      entry_seq[0]  <= entry_seq[1];
      entry_data[0] <= entry_data[1];
    end else if (!remain_head && st_ready) begin
      entry_tag[0]  <= new_tag;
      entry_bank[0] <= new_bank;
      entry_seq[0]  <= new_seq;
      entry_data[0] <= st_data;
    end
    if ((remain_head || remain_tail) && st_ready) begin
      entry_tag[1]  <= new_tag;
      entry_bank[1] <= new_bank;
      entry_seq[1]  <= new_seq;
      entry_data[1] <= st_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!remain_head && remain_tail) begin
      entry_committed[0] <= committed_kept[1];
      entry_ahead[0]     <= ahead_kept[1];
      entry_hold[0]      <= entry_hold[1];
    end else if (!remain_head && st_ready) begin
      entry_committed[0] <= new_committed;
      entry_ahead[0]     <= new_ahead;
      entry_hold[0]      <= new_ahead;
    end else begin
      entry_committed[0] <= committed_kept[0];
      entry_ahead[0]     <= ahead_kept[0];
    end
    if ((remain_head || remain_tail) && st_ready) begin
      entry_committed[1] <= new_committed;
      entry_ahead[1]     <= new_ahead;
      entry_hold[1]      <= new_ahead;
    end else begin
      entry_committed[1] <= committed_kept[1];
      entry_ahead[1]     <= ahead_kept[1];
    end
  end

  // Nothing is accepted behind a store beyond the window, so every accepted store decodes within O+5.
  always_ff @(posedge clk) begin
    if (port_close) begin
      st_ready <= 1'b0;
    end else begin
      st_ready <= ports_open && !((remain_head && remain_tail) || ((remain_head || remain_tail) && keep))
                  && !hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      store_event <= 1'b0;
    end else begin
      store_event <= accept;
    end
  end

  // STORE BUS, WEST REGISTER
  logic [BANKS-1:0]              west_valid;
  logic [BANK_W-1:0]             west_bank;
  logic [TAG_W-1:0]              west_tag;
  logic [SEQ_W-1:0]              west_seq;
  logic [LINE_W-1:0]             west_data;
  logic                          west_committed;
  logic                          west_squash;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      west_valid <= '0;
    end else begin
      west_valid <= credit_take;
    end
  end

  // A committed store leaves with the last committed epoch as its sequence number, which the bank's arrival
  // rule takes as committed. Its own number may have wrapped past the window while it waited.
  always_ff @(posedge clk) begin
    if (issue) begin
      west_bank      <= entry_bank[0];
      west_tag       <= entry_tag[0];
      west_seq       <= committed_kept[0] ? west_committed_seq : entry_seq[0];
      west_data      <= entry_data[0];
      west_committed <= committed_kept[0];
    end
  end

  // STORE BUS, COLUMN REGISTER
  // A store leaving this register meets the rollback in the bank input register, and the bank squashes it.
  logic [BANKS-1:0]              column_valid;
  logic [BANK_W-1:0]             column_bank;
  logic                          column_committed;

  assign west_squash   = west_rollback && !west_committed && seq_same_or_younger(west_seq, west_rollback_seq);
  assign squash_return = west_squash ? west_valid : '0;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      column_valid <= '0;
    end else begin
      column_valid <= west_squash ? '0 : west_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid != 0) begin
      column_bank      <= west_bank;
      bus_tag          <= west_tag;
      bus_seq          <= west_seq;
      bus_data         <= west_data;
      column_committed <= west_committed || (commit_valid && commit_seq == west_seq);
    end
  end

  assign bank_st_valid = column_valid;

  // CREDIT COUNTERS
  // Pulses of a bank still running after the core reset are dropped until the ports open.
  always_ff @(posedge clk) begin
    if (logic_reset || !ports_open) begin
      credit_back  <= '0;
      free_back    <= '0;
      queue_credit <= {BANKS{QUEUE_CREDIT_W'(QUEUE_LINES)}};
      entry_credit <= {BANKS{ENTRY_CREDIT_W'(VERSIONS)}};
    end else begin
      credit_back <= bank_st_credit;
      free_back   <= bank_st_free;
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_credit[bank] <= queue_credit[bank] - QUEUE_CREDIT_W'(credit_take[bank])
                              + QUEUE_CREDIT_W'(credit_back[bank]) + QUEUE_CREDIT_W'(squash_return[bank]);
        entry_credit[bank] <= entry_credit[bank] - ENTRY_CREDIT_W'(credit_take[bank])
                              + ENTRY_CREDIT_W'(free_back[bank]) + ENTRY_CREDIT_W'(squash_return[bank]);
      end
    end
  end

  // INGRESS COMPARE
  // The marks lag O by one edge, as the lookups do, so both stand for the O that decoded the lookup.
  logic [HELD-1:0]               held_valid;
  logic [HELD-1:0][BANK_W-1:0]   held_bank;
  logic [HELD-1:0][TAG_W-1:0]    held_tag;
  logic [HELD-1:0][SEQ_W-1:0]    held_seq;
  logic [HELD-1:0]               held_committed;
  logic [HELD-1:0]               held_ahead;
  logic [2:0]                    older;
  logic                          younger;

  always_comb begin
    held_valid     = {column_valid != 0, west_valid != 0, entry_valid};
    held_bank      = {column_bank, west_bank, entry_bank};
    held_tag       = {bus_tag, west_tag, entry_tag};
    held_seq       = {bus_seq, west_seq, entry_seq};
    held_committed = {column_committed, west_committed, entry_committed};
    held_ahead     = {2'b00, entry_ahead};
    older          = '0;
    younger        = 1'b0;
    for (int request = 0; request < 3; request++) begin
      for (int held = 0; held < HELD; held++) begin
        if (lookup_valid[request] && held_valid[held] && !(request == 2 && held < 2 && entry_fresh[held % 2])
            && held_bank[held] == lookup_bank[request] && held_tag[held] == lookup_tag[request]) begin
          if (held_committed[held] || (!held_ahead[held] && seq_older(held_seq[held], lookup_seq[request]))) begin
            older[request] = 1'b1;
          end else if (request == 2) begin
            younger = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      lookup_older  <= '0;
      check_younger <= 1'b0;
    end else begin
      lookup_older  <= older;
      check_younger <= younger;
    end
  end

endmodule
