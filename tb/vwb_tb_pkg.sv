package vwb_tb_pkg;
  import vwb_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;    // cycle stamp of an event that has not happened

  // ORDERING WINDOWS AND BOUNDS
  localparam int DRAIN_WINDOW  = 8;        // cycles after an L2 acceptance in which a probe may still find the line
  localparam int COMMIT_DELAY  = 8;        // acceptance of a commit to the edge that processes it
  localparam int WRITE_BOUND   = 400;      // cycles after which an uncrowded version must be written
  localparam int REPLAY_BOUND  = 64;       // conflict to rp_valid
  localparam int OPEN_BOUND    = 200;      // rst_n release to ports open
  localparam int CROWD_MARGIN  = 6;        // free entries below which a bank counts as crowded

  // DRAIN BOUNDS OF ECO 1
  localparam int QUIET_DRAIN        = 21;  // commit to L2 for a line with nothing in its way
  localparam int PATIENCE_WAITS     = 8;   // waits before a line's drain reads go ahead of line writes
  localparam int DRAIN_WAIT_BOUND   = 37;  // later of its commit and its bank's previous line, to L2
  localparam int FORWARD_WAIT_BOUND = 178; // store acceptance to the last WAIT on its second half

  typedef logic [LINE_ADDR_W-1:0] line_t;

  // VISIBILITY OF A VERSION TO AN OPERATION
  typedef enum int {
    SEEN_NO   = 0,
    SEEN_FREE = 1,
    SEEN_YES  = 2
  } seen_t;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Every chunk starts with the store's serial, so a forwarded chunk names its version.
  function automatic logic [LINE_W-1:0] line_data(input int unsigned serial);
    logic [LINE_W-1:0] data;
    for (int word = 0; word < LINE_W / 32; word++) begin
      if (word % 4 == 0)
        data[word * 32 +: 32] = {2'(word / 4), 2'b01, serial[27:0]};
      else
        data[word * 32 +: 32] = mix32(serial * 16 + word);
    end
    return data;
  endfunction

  function automatic int unsigned serial_of(input logic [LINE_W-1:0] data);
    return int'(data[27:0]);
  endfunction

  function automatic logic [CHUNK_W-1:0] chunk_data(input int unsigned serial, input logic [1:0] chunk);
    logic [LINE_W-1:0] data;
    data = line_data(serial);
    return data[chunk * CHUNK_W +: CHUNK_W];
  endfunction

  // EPOCH CODES
  function automatic logic [SEQ_W-1:0] store_seq(input logic [EPOCH_W-1:0] code, input logic [SEQ_W-1:0] current);
    logic [1:0] distance;
    distance = code - current[1:0];
    return current + SEQ_W'(distance);
  endfunction

  function automatic logic [SEQ_W-1:0] op_seq(input logic [EPOCH_W-1:0] code, input logic [SEQ_W-1:0] oldest);
    logic [1:0] distance;
    distance = code - oldest[1:0];
    return oldest + SEQ_W'(distance);
  endfunction

  function automatic int rel(input logic [SEQ_W-1:0] seq, input logic [SEQ_W-1:0] oldest);
    logic [SEQ_W-1:0] distance;
    distance = seq - oldest;
    return int'(distance);
  endfunction

  // ADDRESSES
  // Bit i of the bank is the XOR of line bits i, i+3, i+6 and so on.
  function automatic int line_bank(input line_t line);
    logic [2:0] bank;
    bank = '0;
    for (int i = 0; i < LINE_ADDR_W; i++)
      bank[i % 3] ^= line[i];
    return int'(bank);
  endfunction

  function automatic line_t line_in_bank(input int bank, input logic [TAG_W-1:0] tag);
    return {tag, 3'(bank ^ line_bank({tag, 3'b000}))};
  endfunction

  function automatic logic [PROBE_ADDR_W-1:0] probe_addr(input line_t line, input logic [1:0] chunk);
    return {line, chunk, 4'h0};
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      ST_MISS:    return "MISS";
      ST_FORWARD: return "FORWARD";
      ST_WAIT:    return "WAIT";
      default:    return "RETRY";
    endcase
  endfunction

endpackage
