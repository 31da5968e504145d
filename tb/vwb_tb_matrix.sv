module vwb_tb_matrix
  import vwb_pkg::*;
  import vwb_tb_pkg::*;
(
  input  logic                    clk,
  input  int                      cycle,
  output logic                    st_valid,
  input  logic                    st_ready,
  output logic [LINE_ADDR_W-1:0]  st_addr,
  output logic [EPOCH_W-1:0]      st_epoch,
  output logic [LINE_W-1:0]       st_data,
  input  logic                    rp_valid,
  output logic                    rp_ready,
  input  logic [EPOCH_W-1:0]      rp_epoch
);

  typedef struct {
    line_t                line;
    logic [EPOCH_W-1:0]   code;
    int unsigned          serial;
  } store_t;

  store_t      pending[$];
  store_t      shown;                      // the store on the pins
  int unsigned next_serial = 1;
  bit          paused = 0;
  int          accepted = 0;
  int          last_accept_cycle = -1;
  int unsigned last_accept_serial = 0;

  // REPLAY HANDSHAKE
  int          replay_delay = 0;           // cycles rp_ready stays low after rp_valid rises
  bit          replay_random = 0;
  int          replay_wait = 0;
  int          replays = 0;
  int          last_replay_cycle = -1;
  logic [EPOCH_W-1:0] last_replay_epoch = '0;
  bit          withdraw_on_replay = 1;

  initial begin
    st_valid = 1'b0;
    st_addr  = '0;
    st_epoch = '0;
    st_data  = '0;
    rp_ready = 1'b0;
  end

  function automatic int unsigned push(input line_t line, input logic [EPOCH_W-1:0] code);
    store_t item;
    item.line = line;
    item.code = code;
    item.serial = next_serial;
    next_serial++;
    pending.push_back(item);
    return item.serial;
  endfunction

  function automatic void flush();
    pending.delete();
  endfunction

  function automatic int depth();
    return pending.size();
  endfunction

  // TRANSFERS AT THE RISING EDGE
  always @(posedge clk) begin
    if (st_valid && st_ready) begin
      accepted++;
      last_accept_cycle = cycle;
      last_accept_serial = shown.serial;
      if (pending.size() > 0 && pending[0].serial == shown.serial)
        void'(pending.pop_front());
    end
    if (rp_valid && rp_ready) begin
      replays++;
      last_replay_cycle = cycle;
      last_replay_epoch = rp_epoch;
      if (withdraw_on_replay)
        pending.delete();
    end
    if (rp_valid && !rp_ready)
      replay_wait++;
    else
      replay_wait = 0;
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk) begin
    if (!paused && pending.size() > 0) begin
      shown = pending[0];
      st_valid <= 1'b1;
      st_addr  <= shown.line;
      st_epoch <= shown.code;
      st_data  <= line_data(shown.serial);
    end else begin
      st_valid <= 1'b0;
      st_addr  <= '0;
      st_epoch <= '0;
      st_data  <= '0;
    end

    if (replay_random)
      rp_ready <= ($urandom_range(0, 3) == 0);
    else
      rp_ready <= rp_valid && replay_wait >= replay_delay;
  end

endmodule
