module vwb_tb_l2
  import vwb_pkg::*;
  import vwb_tb_pkg::*;
(
  input  logic                    clk,
  input  int                      cycle,
  input  logic                    dr_valid,
  output logic                    dr_ready,
  input  logic [LINE_ADDR_W-1:0]  dr_addr,
  input  logic [LINE_W-1:0]       dr_data
);

  typedef enum int {
    L2_READY  = 0,                         // always ready
    L2_STALL  = 1,                         // never ready
    L2_RANDOM = 2,                         // ready with probability ready_percent
    L2_BURSTS = 3                          // long stretches of stall and of ready
  } l2_mode_t;

  typedef struct {
    line_t         line;
    int unsigned   serial;
    int            cycle;
  } drain_t;

  l2_mode_t    mode = L2_READY;
  int          ready_percent = 50;
  int          stall_min = 20;
  int          stall_max = 200;
  int          stretch = 0;
  bit          stalling = 0;
  int          drained = 0;
  int          last_drain_cycle = -1;
  drain_t      log_q[$];
  bit          keep_log = 1;

  initial dr_ready = 1'b0;

  always @(posedge clk) begin
    if (dr_valid && dr_ready) begin
      drain_t item;
      drained++;
      last_drain_cycle = cycle;
      item.line = dr_addr;
      item.serial = serial_of(dr_data);
      item.cycle = cycle;
      if (keep_log)
        log_q.push_back(item);
    end
  end

  function automatic bit drained_serial(input int unsigned serial);
    foreach (log_q[i])
      if (log_q[i].serial == serial)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    case (mode)
      L2_READY:  dr_ready <= 1'b1;
      L2_STALL:  dr_ready <= 1'b0;
      L2_RANDOM: dr_ready <= ($urandom_range(0, 99) < ready_percent);
      default: begin
        if (stretch == 0) begin
          stalling = !stalling;
          stretch = stalling ? $urandom_range(stall_min, stall_max) : $urandom_range(10, 120);
        end
        stretch--;
        dr_ready <= !stalling;
      end
    endcase
  end

endmodule
