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

  // From a take decision to the credit of its line coming back takes four cycles, so four lines
  // of egress storage keep one drain per cycle.
  localparam int EGRESS_LINES = 4;
  localparam int FIFO_LINES   = EGRESS_LINES - 1;
  localparam logic [BANKS-1:0] WEST_BANKS = 8'b0011_0011;   // banks 0, 1, 4 and 5, west of the column

  // OFFERS
  // The offer is the bank's dr_valid registered at the arbiter, so it lags the bank by a cycle. After a
  // take the bank shows its next line from the second cycle on, so the bank is skipped for three decisions.
  logic [BANKS-1:0]              offer;
  logic [BANKS-1:0]              take_last;
  logic [BANKS-1:0]              take_before;
  logic [BANKS-1:0]              eligible;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      offer <= '0;
    end else begin
      offer <= bank_dr_valid;
    end
  end

  assign eligible = ports_open ? offer & ~bank_dr_take & ~take_last & ~take_before : '0;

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
  // Flops beside each bank.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      bank_dr_take <= '0;
      take_last    <= '0;
      take_before  <= '0;
      last_grant   <= '0;
    end else begin
      bank_dr_take <= take_now ? BANKS'(1) << grant_bank : '0;
      take_last    <= bank_dr_take;
      take_before  <= take_last;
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
  // The head is the output register at the east pins; the FIFO behind it holds the other lines.
  logic [FIFO_LINES-1:0][BANK_W-1:0]      fifo_bank;
  logic [FIFO_LINES-1:0][LINE_ADDR_W-1:0] fifo_addr;
  logic [FIFO_LINES-1:0][LINE_W-1:0]      fifo_data;
  logic [1:0]                    read_pointer;
  logic [1:0]                    write_pointer;
  logic [1:0]                    fifo_count;
  logic [BANK_W-1:0]             head_bank;
  logic                          head_free;
  logic                          head_from_fifo;
  logic                          head_from_merge;
  logic                          fifo_push;

  always_comb begin
    pop             = dr_valid && dr_ready;
    head_free       = !dr_valid || pop;
    head_from_fifo  = head_free && fifo_count != 0;
    head_from_merge = head_free && fifo_count == 0 && merge_valid;
    fifo_push       = merge_valid && !head_from_merge;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      fifo_count    <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer == 2'(FIFO_LINES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_fifo) begin
        read_pointer <= read_pointer == 2'(FIFO_LINES - 1) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(head_from_fifo);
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
    if (port_close || logic_reset) begin
      dr_valid <= 1'b0;
    end else if (head_free) begin
      dr_valid <= head_from_fifo || head_from_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_fifo) begin
      head_bank <= fifo_bank[read_pointer];
      dr_addr   <= fifo_addr[read_pointer];
      dr_data   <= fifo_data[read_pointer];
    end else if (head_from_merge) begin
      head_bank <= merge_bank;
      dr_addr   <= merge_addr;
      dr_data   <= merge_data;
    end
  end

  // LINE DONE
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      bank_dr_done <= '0;
      drain_event  <= 1'b0;
    end else begin
      bank_dr_done <= pop ? BANKS'(1) << head_bank : '0;
      drain_event  <= pop;
    end
  end

endmodule
