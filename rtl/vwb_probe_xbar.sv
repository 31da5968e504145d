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

  // RETRY DECISIONS
  logic [1:0][BANK_W-1:0]        target_bank;
  logic [1:0][SEQ_W-1:0]         target_seq;
  logic [1:0]                    rollback_hit;
  logic [1:0]                    run_full;
  logic [1:0]                    retry;
  logic [1:0]                    send;
  logic [1:0][BANKS-1:0]         select;
  logic [1:0][EPOCH_W-1:0]       target_step;
  logic [SEQ_W-1:0]              rollback_distance;
  logic [BANKS-1:0][2:0]         run_length;
  logic [BANKS-1:0]              run_at_limit;

  // The distance of a probe from the oldest epoch is its decoded step, and the run limit is a flop per bank,
  // so no adder or compare sits behind the pins.
  always_comb begin
    rollback_distance = rollback_seq - oldest_seq;
    for (int port = 0; port < 2; port++) begin
      target_bank[port]  = bank_of(probe_addr[port][PROBE_ADDR_W-1:6]);
      target_step[port]  = probe_epoch[port] - oldest_seq[EPOCH_W-1:0];
      target_seq[port]   = oldest_seq + SEQ_W'(target_step[port]);
      rollback_hit[port] = rollback_active && SEQ_W'(target_step[port]) >= rollback_distance;
      run_full[port]     = run_at_limit[target_bank[port]];
    end
    retry[0] = ports_closed || rollback_hit[0] || run_full[0];
    retry[1] = ports_closed || rollback_hit[1] || run_full[1]
               || (probe_valid[0] && target_bank[0] == target_bank[1]);
    for (int port = 0; port < 2; port++) begin
      send[port]   = probe_valid[port] && !retry[port];
      select[port] = send[port] ? BANKS'(1) << target_bank[port] : '0;
    end
  end

  // A bank run ends in every cycle without a probe sent to it, the retried cycle included.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      run_length   <= '0;
      run_at_limit <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (select[0][bank] || select[1][bank]) begin
          run_length[bank]   <= run_length[bank] + 1'b1;
          run_at_limit[bank] <= run_length[bank] == 3'(RETRY_RUN - 1);
        end else begin
          run_length[bank]   <= '0;
          run_at_limit[bank] <= 1'b0;
        end
      end
    end
  end

  // INPUT REGISTER
  logic [1:0][TAG_W-1:0]         request_tag;
  logic [1:0][1:0]               request_chunk;
  logic [1:0][SEQ_W-1:0]         request_seq;
  logic [1:0][BANK_W-1:0]        request_bank;
  logic [BANK_OUT:1][1:0][BANKS-1:0] select_stage;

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
  logic [LAST:1][1:0]            retry_stage;
  logic [LAST:3][1:0]            wait_stage;

  always_ff @(posedge clk) begin
    valid_stage[1] <= probe_valid;
    retry_stage[1] <= retry;
    wait_stage[3]  <= ingress_wait;
    for (int stage = 2; stage <= LAST; stage++) begin
      valid_stage[stage] <= valid_stage[stage - 1];
      retry_stage[stage] <= retry_stage[stage - 1];
    end
    for (int stage = 4; stage <= LAST; stage++) begin
      wait_stage[stage] <= wait_stage[stage - 1];
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      lookup_valid[port] = valid_stage[1][port] && !retry_stage[1][port];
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
