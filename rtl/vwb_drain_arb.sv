// Drain arbiter: round-robin take pulses, distributed drain mux, egress buffer and dr_done.
module vwb_drain_arb
  import vwb_pkg::*;
(
  input  logic                          clk,
  input  logic                          port_close,
  input  logic                          logic_reset,
  input  logic                          ports_open,

  // BANKS
  input  logic [BANKS-1:0]              bank_dr_valid,
  input  logic [BANKS-1:0][TAG_W-1:0]   bank_dr_tag,
  input  logic [BANKS-1:0][LINE_W-1:0]  bank_dr_data,
  output logic [BANKS-1:0]              bank_dr_take,
  output logic [BANKS-1:0]              bank_dr_done,

  // EAST PORT
  output logic                          dr_valid,
  input  logic                          dr_ready,
  output logic [LINE_ADDR_W-1:0]        dr_addr,
  output logic [LINE_W-1:0]             dr_data,

  output logic                          drain_event
);

  // From a take decision to the credit of its line coming back takes five cycles, so five lines
  // of egress storage keep one drain per cycle.
  localparam int EGRESS_LINES = 5;
  localparam int FIFO_LINES   = EGRESS_LINES - 2;
  localparam int SKIP         = 5;                          // decisions that skip a bank after its take
  localparam int EGRESS_W     = LINE_ADDR_W + LINE_W;
  localparam int SLICE_W      = 16;                         // output bits behind one copy of the select
  localparam int SLICES       = (EGRESS_W + SLICE_W - 1) / SLICE_W;
  localparam logic [BANKS-1:0] WEST_BANKS = 8'b0011_0011;   // banks 0, 1, 4 and 5, west of the column

  // OFFERS
  // The bank's dr_valid is registered beside the bank and again at the arbiter, and a take passes an
  // arbiter flop and a flop beside the bank, so no wire to a far bank carries logic. A bank shows its next
  // line from the second cycle after its take, so it is skipped for SKIP decisions.
  logic [BANKS-1:0]              offer_near;
  logic [BANKS-1:0]              offer;
  logic [BANKS-1:0]              take_decided;
  logic [SKIP:3][BANKS-1:0]      take_history;
  logic [BANKS-1:0]              recent;
  logic [BANKS-1:0]              eligible;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      offer_near <= '0;
      offer      <= '0;
    end else begin
      offer_near <= bank_dr_valid;
      offer      <= offer_near;
    end
  end

  always_comb begin
    recent = take_decided | bank_dr_take;
    for (int stage = 3; stage <= SKIP; stage++) begin
      recent = recent | take_history[stage];
    end
    eligible = ports_open ? offer & ~recent : '0;
  end

  // ROUND ROBIN
  logic [2:0]                    credit;
  logic [BANK_W-1:0]             last_grant;
  logic [BANK_W-1:0]             grant_bank;
  logic                          grant_found;
  logic [BANK_W-1:0]             candidate;
  logic                          take_now;
  logic                          pop;

  always_comb begin
    grant_found = 1'b0;
    grant_bank  = last_grant;
    for (int offset = 1; offset <= BANKS; offset++) begin
      candidate = last_grant + BANK_W'(offset);
      if (!grant_found && eligible[candidate]) begin
        grant_found = 1'b1;
        grant_bank  = candidate;
      end
    end
    take_now = grant_found && credit != 0;
  end

  // TAKE PULSES
  // take_decided stays at the arbiter, bank_dr_take is placed beside each bank.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      take_decided <= '0;
      bank_dr_take <= '0;
      take_history <= '0;
      last_grant   <= '0;
    end else begin
      take_decided    <= take_now ? BANKS'(1) << grant_bank : '0;
      bank_dr_take    <= take_decided;
      take_history[3] <= bank_dr_take;
      for (int stage = 4; stage <= SKIP; stage++) begin
        take_history[stage] <= take_history[stage - 1];
      end
      if (take_now) begin
        last_grant <= grant_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset || !ports_open) begin
      credit <= 3'(EGRESS_LINES);
    end else begin
      credit <= credit - 3'(take_now) + 3'(pop);
    end
  end

  // DISTRIBUTED DRAIN MUX
  // Each half of the spine collects its four banks into its own register: the west half at the
  // column, the east half at the east end.
  logic                          west_take;
  logic                          east_take;
  logic [BANK_W-1:0]             west_chain_bank;
  logic [BANK_W-1:0]             east_chain_bank;
  logic [TAG_W-1:0]              west_chain_tag;
  logic [TAG_W-1:0]              east_chain_tag;
  logic [LINE_W-1:0]             west_chain_data;
  logic [LINE_W-1:0]             east_chain_data;

  always_comb begin
    west_take       = |(bank_dr_take & WEST_BANKS);
    east_take       = |(bank_dr_take & ~WEST_BANKS);
    west_chain_bank = '0;
    east_chain_bank = '0;
    west_chain_tag  = '0;
    east_chain_tag  = '0;
    west_chain_data = '0;
    east_chain_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (WEST_BANKS[bank]) begin
        west_chain_bank = west_chain_bank | (BANK_W'(bank) & {BANK_W{bank_dr_take[bank]}});
        west_chain_tag  = west_chain_tag | (bank_dr_tag[bank] & {TAG_W{bank_dr_take[bank]}});
        west_chain_data = west_chain_data | (bank_dr_data[bank] & {LINE_W{bank_dr_take[bank]}});
      end else begin
        east_chain_bank = east_chain_bank | (BANK_W'(bank) & {BANK_W{bank_dr_take[bank]}});
        east_chain_tag  = east_chain_tag | (bank_dr_tag[bank] & {TAG_W{bank_dr_take[bank]}});
        east_chain_data = east_chain_data | (bank_dr_data[bank] & {LINE_W{bank_dr_take[bank]}});
      end
    end
  end

  // HALF REGISTERS
  logic                          west_valid;
  logic                          east_valid;
  logic [BANK_W-1:0]             west_bank;
  logic [BANK_W-1:0]             east_bank;
  logic [TAG_W-1:0]              west_tag;
  logic [TAG_W-1:0]              east_tag;
  logic [LINE_W-1:0]             west_data;
  logic [LINE_W-1:0]             east_data;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= west_take;
      east_valid <= east_take;
    end
  end

  always_ff @(posedge clk) begin
    if (west_take) begin
      west_bank <= west_chain_bank;
      west_tag  <= west_chain_tag;
      west_data <= west_chain_data;
    end
    if (east_take) begin
      east_bank <= east_chain_bank;
      east_tag  <= east_chain_tag;
      east_data <= east_chain_data;
    end
  end

  // MERGE
  // One take per cycle, so at most one half holds a line.
  logic                          merge_valid;
  logic [BANK_W-1:0]             merge_bank;
  logic [TAG_W-1:0]              merge_tag;
  logic [LINE_ADDR_W-1:0]        merge_addr;
  logic [LINE_W-1:0]             merge_data;

  always_comb begin
    merge_valid = west_valid || east_valid;
    merge_bank  = west_valid ? west_bank : east_bank;
    merge_tag   = west_valid ? west_tag : east_tag;
    merge_data  = west_valid ? west_data : east_data;
    merge_addr  = {merge_tag, low_bits_of(merge_bank, merge_tag)};
  end

  // EGRESS BUFFER
  // Two output registers take turns at the east pins behind a flop-driven select, so dr_ready only
  // flips the select and the valid flags. Every load decision comes from flops, and lines that find
  // both output registers full wait in the FIFO.
  logic [1:0][BANK_W-1:0]               slot_bank;
  logic [1:0][LINE_ADDR_W-1:0]          slot_addr;
  logic [1:0][LINE_W-1:0]               slot_data;
  logic [1:0]                           slot_valid;
  logic [1:0]                           slot_valid_next;
  logic                                 show;
  logic [SLICES-1:0]                    show_copy;
  logic                                 show_next;
  logic                                 load_slot;
  logic                                 load;
  logic                                 load_from_fifo;
  logic [FIFO_LINES-1:0][BANK_W-1:0]      fifo_bank;
  logic [FIFO_LINES-1:0][LINE_ADDR_W-1:0] fifo_addr;
  logic [FIFO_LINES-1:0][LINE_W-1:0]      fifo_data;
  logic [1:0]                           read_pointer;
  logic [1:0]                           write_pointer;
  logic [1:0]                           fifo_count;
  logic                                 fifo_push;
  logic [BANK_W-1:0]                    fifo_head_bank;
  logic [LINE_ADDR_W-1:0]               fifo_head_addr;
  logic [LINE_W-1:0]                    fifo_head_data;

  always_comb begin
    fifo_head_bank = fifo_bank[0];
    fifo_head_addr = fifo_addr[0];
    fifo_head_data = fifo_data[0];
    for (int entry = 1; entry < FIFO_LINES; entry++) begin
      if (read_pointer == 2'(entry)) begin
        fifo_head_bank = fifo_bank[entry];
        fifo_head_addr = fifo_addr[entry];
        fifo_head_data = fifo_data[entry];
      end
    end
  end

  always_comb begin
    pop            = dr_valid && dr_ready;
    load_slot      = slot_valid[show] ? !show : show;
    load           = !slot_valid[load_slot] && (fifo_count != 0 || merge_valid);
    load_from_fifo = load && fifo_count != 0;
    fifo_push      = merge_valid && !(load && !load_from_fifo);
    show_next      = pop ? !show : show;
    for (int slot = 0; slot < 2; slot++) begin
      slot_valid_next[slot] = (slot_valid[slot] && !(pop && show == 1'(slot))) || (load && load_slot == 1'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      fifo_count    <= '0;
      slot_valid    <= '0;
      show          <= 1'b0;
      show_copy     <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer == 2'(FIFO_LINES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (load_from_fifo) begin
        read_pointer <= read_pointer == 2'(FIFO_LINES - 1) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(load_from_fifo);
      slot_valid <= slot_valid_next;
      show       <= show_next;
      show_copy  <= {SLICES{show_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_bank[write_pointer] <= merge_bank;
      fifo_addr[write_pointer] <= merge_addr;
      fifo_data[write_pointer] <= merge_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (load && load_slot == 1'(slot)) begin
        slot_bank[slot] <= load_from_fifo ? fifo_head_bank : merge_bank;
        slot_addr[slot] <= load_from_fifo ? fifo_head_addr : merge_addr;
        slot_data[slot] <= load_from_fifo ? fifo_head_data : merge_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_close || logic_reset) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= slot_valid_next[show_next];
    end
  end

  // Each slice of the output has its own copy of the select flop, so no net fans out to every pin.
  logic [1:0][EGRESS_W-1:0]             slot_word;
  logic [EGRESS_W-1:0]                  egress_word;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_word[slot] = {slot_addr[slot], slot_data[slot]};
    end
    for (int bit_index = 0; bit_index < EGRESS_W; bit_index++) begin
      egress_word[bit_index] = slot_word[show_copy[bit_index / SLICE_W]][bit_index];
    end
  end

  assign dr_addr = egress_word[EGRESS_W-1 -: LINE_ADDR_W];
  assign dr_data = egress_word[LINE_W-1:0];

  // LINE DONE
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      bank_dr_done <= '0;
      drain_event  <= 1'b0;
    end else begin
      bank_dr_done <= pop ? BANKS'(1) << slot_bank[show] : '0;
      drain_event  <= pop;
    end
  end

endmodule
