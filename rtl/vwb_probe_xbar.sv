// Probe crossbar: input registers, retry decisions, request broadcast, response chains and output registers.
module vwb_probe_xbar
  import vwb_pkg::*;
(
  input  logic                              clk,
  input  logic                              logic_reset,
  input  logic                              ports_closed,
  input  logic [SEQ_W-1:0]                  oldest_seq,
  input  logic                              rollback_active,
  input  logic [SEQ_W-1:0]                  rollback_seq,

  // SOUTH PORTS
  input  logic [1:0]                        probe_valid,
  input  logic [1:0][PROBE_ADDR_W-1:0]      probe_addr,
  input  logic [1:0][EPOCH_W-1:0]           probe_epoch,
  output logic [1:0][1:0]                   probe_status,
  output logic [1:0][CHUNK_W-1:0]           probe_data,

  // INGRESS COMPARE
  output logic [1:0]                        lookup_valid,
  output logic [1:0][BANK_W-1:0]            lookup_bank,
  output logic [1:0][TAG_W-1:0]             lookup_tag,
  output logic [1:0][SEQ_W-1:0]             lookup_seq,
  input  logic [1:0]                        ingress_wait,

  // BANKS
  output logic [BANKS-1:0]                  bank_pr_valid,
  output logic [BANKS-1:0][TAG_W-1:0]       bank_pr_tag,
  output logic [BANKS-1:0][1:0]             bank_pr_chunk,
  output logic [BANKS-1:0][SEQ_W-1:0]       bank_pr_seq,
  input  logic [BANKS-1:0][1:0]             bank_pr_status,
  input  logic [BANKS-1:0][CHUNK_W-1:0]     bank_pr_data,

  // EVENTS
  output logic [1:0]                        answer_event,
  output logic [1:0]                        retry_event
);

  // Stage numbers count edges from the pins: stage 1 is the input register, stage 7 the output register.
  localparam int LAST = PROBE_LATENCY - 1;
  localparam int BANK_OUT = 5;

  // RETRY STATE
  // Everything the retry rules need besides the pins comes from flops, so the pins see only the bank fold,
  // a decoder and a few gates before the select flops.
  logic [SEQ_W-1:0]              rollback_distance;
  logic [3:0][EPOCH_W-1:0]       code_step;
  logic [3:0]                    rollback_code;
  logic [BANKS-1:0]              sent_last;
  logic [BANKS-1:0][2:0]         run_before;
  logic [BANKS-1:0]              bank_open;
  logic [BANK_OUT:1][1:0][BANKS-1:0] select_stage;

  always_comb begin
    rollback_distance = rollback_seq - oldest_seq;
    for (int code = 0; code < 4; code++) begin
      code_step[code]     = EPOCH_W'(code) - oldest_seq[EPOCH_W-1:0];
      rollback_code[code] = rollback_active && SEQ_W'(code_step[code]) >= rollback_distance;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      sent_last[bank] = select_stage[1][0][bank] || select_stage[1][1][bank];
      bank_open[bank] = !ports_closed && !(sent_last[bank] && run_before[bank] == 3'(RETRY_RUN - 1));
    end
  end

  // The run before the last cycle, counted from the select flops. A cycle in which a bank is sent no probe
  // ends its run, the retried cycle included.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      run_before <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        run_before[bank] <= sent_last[bank] ? run_before[bank] + 1'b1 : '0;
      end
    end
  end

  // RETRY DECISIONS
  logic [1:0][BANK_W-1:0]        target_bank;
  logic [1:0][SEQ_W-1:0]         target_seq;
  logic [1:0][BANKS-1:0]         target;
  logic [1:0]                    rollback_hit;
  logic [1:0][BANKS-1:0]         select;

  // The sequence number keeps the code as its low bits and carries into bit 2 when the code wraps below O.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      target_bank[port]  = bank_of(probe_addr[port][PROBE_ADDR_W-1:6]);
      target[port]       = probe_valid[port] ? BANKS'(1) << target_bank[port] : '0;
      target_seq[port]   = {oldest_seq[EPOCH_W] ^ (probe_epoch[port] < oldest_seq[EPOCH_W-1:0]), probe_epoch[port]};
      rollback_hit[port] = rollback_code[probe_epoch[port]];
    end
    select[0] = rollback_hit[0] ? '0 : target[0] & bank_open;
    select[1] = rollback_hit[1] ? '0 : target[1] & bank_open & ~target[0];
  end

  // INPUT REGISTER
  logic [1:0][TAG_W-1:0]         request_tag;
  logic [1:0][1:0]               request_chunk;
  logic [1:0][SEQ_W-1:0]         request_seq;
  logic [1:0][BANK_W-1:0]        request_bank;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      request_tag[port]   <= probe_addr[port][PROBE_ADDR_W-1:9];
      request_chunk[port] <= probe_addr[port][5:4];
      request_seq[port]   <= target_seq[port];
      request_bank[port]  <= target_bank[port];
    end
  end

  // REQUEST BROADCAST
  // Each bank picks its probe from the two buses beside the bank.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_pr_valid[bank] = select_stage[1][0][bank] || select_stage[1][1][bank];
      bank_pr_tag[bank]   = select_stage[1][1][bank] ? request_tag[1] : request_tag[0];
      bank_pr_chunk[bank] = select_stage[1][1][bank] ? request_chunk[1] : request_chunk[0];
      bank_pr_seq[bank]   = select_stage[1][1][bank] ? request_seq[1] : request_seq[0];
    end
  end

  // RESPONSE SELECT PIPELINE
  // Flops beside each bank that follow its probe to the bank output register.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      select_stage <= '0;
    end else begin
      select_stage[1] <= select;
      for (int stage = 2; stage <= BANK_OUT; stage++) begin
        select_stage[stage] <= select_stage[stage - 1];
      end
    end
  end

  // STATUS PIPELINE
  // Every probe is answered, so these flops follow the pins without a reset. An answer given while the
  // ports are closed is RETRY, which covers probes caught in flight by a reset.
  logic [LAST:1][1:0]            valid_stage;
  logic [1:0]                    retry_first;
  logic [LAST:2][1:0]            retry_stage;
  logic [LAST:3][1:0]            wait_stage;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      retry_first[port] = valid_stage[1][port] && select_stage[1][port] == 0;
    end
  end

  always_ff @(posedge clk) begin
    valid_stage[1] <= probe_valid;
    retry_stage[2] <= retry_first;
    wait_stage[3]  <= ingress_wait;
    for (int stage = 2; stage <= LAST; stage++) begin
      valid_stage[stage] <= valid_stage[stage - 1];
    end
    for (int stage = 3; stage <= LAST; stage++) begin
      retry_stage[stage] <= retry_stage[stage - 1];
    end
    for (int stage = 4; stage <= LAST; stage++) begin
      wait_stage[stage] <= wait_stage[stage - 1];
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      lookup_valid[port] = select_stage[1][port] != 0;
      lookup_bank[port]  = request_bank[port];
      lookup_tag[port]   = request_tag[port];
      lookup_seq[port]   = request_seq[port];
    end
  end

  // RESPONSE CHAINS
  // Idle banks drive MISS and zero data, so each chain is an AND-OR along the spine.
  logic [1:0][1:0]               chain_status;
  logic [1:0][CHUNK_W-1:0]       chain_data;
  logic [1:0][1:0]               response_status;
  logic [1:0][CHUNK_W-1:0]       response_data;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      chain_status[port] = '0;
      chain_data[port]   = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        chain_status[port] = chain_status[port] | (bank_pr_status[bank] & {2{select_stage[BANK_OUT][port][bank]}});
        chain_data[port]   = chain_data[port] | (bank_pr_data[bank] & {CHUNK_W{select_stage[BANK_OUT][port][bank]}});
      end
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    response_status <= chain_status;
    response_data   <= chain_data;
  end

  // OUTPUT REGISTER
  logic [1:0][1:0]               answer;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      if (!valid_stage[LAST][port]) begin
        answer[port] = ST_MISS;
      end else if (ports_closed || retry_stage[LAST][port]) begin
        answer[port] = ST_RETRY;
      end else if (wait_stage[LAST][port]) begin
        answer[port] = ST_WAIT;
      end else begin
        answer[port] = response_status[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      probe_status[port] <= answer[port];
      probe_data[port]   <= answer[port] == ST_FORWARD ? response_data[port] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      answer_event <= '0;
      retry_event  <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        answer_event[port] <= valid_stage[LAST][port] && answer[port] != ST_RETRY;
        retry_event[port]  <= valid_stage[LAST][port] && answer[port] == ST_RETRY;
      end
    end
  end

endmodule
