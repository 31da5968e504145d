module vwb_tb_scoreboard
  import vwb_pkg::*;
  import vwb_tb_pkg::*;
(
  input  logic                    clk,
  input  int                      cycle,
  input  logic                    rst_n,
  input  logic                    st_valid,
  input  logic                    st_ready,
  input  logic [LINE_ADDR_W-1:0]  st_addr,
  input  logic [EPOCH_W-1:0]      st_epoch,
  input  logic [LINE_W-1:0]       st_data,
  input  logic                    rp_valid,
  input  logic                    rp_ready,
  input  logic [EPOCH_W-1:0]      rp_epoch,
  input  logic                    pr0_valid,
  input  logic [PROBE_ADDR_W-1:0] pr0_addr,
  input  logic [EPOCH_W-1:0]      pr0_epoch,
  input  logic [1:0]              pr0_status,
  input  logic [CHUNK_W-1:0]      pr0_data,
  input  logic                    pr1_valid,
  input  logic [PROBE_ADDR_W-1:0] pr1_addr,
  input  logic [EPOCH_W-1:0]      pr1_epoch,
  input  logic [1:0]              pr1_status,
  input  logic [CHUNK_W-1:0]      pr1_data,
  input  logic                    sc_valid,
  input  logic                    sc_ready,
  input  logic [LINE_ADDR_W-1:0]  sc_addr,
  input  logic [EPOCH_W-1:0]      sc_epoch,
  input  logic                    sc_conflict,
  input  logic                    sc_wait,
  input  logic                    ec_valid,
  input  logic                    ec_ready,
  input  logic [EPOCH_W-1:0]      ec_epoch,
  input  logic                    dr_valid,
  input  logic                    dr_ready,
  input  logic [LINE_ADDR_W-1:0]  dr_addr,
  input  logic [LINE_W-1:0]       dr_data
);

  typedef struct {
    line_t         line;
    logic [2:0]    seq;
    int            bank;
    int unsigned   serial;
    int            accept_cycle;
    bit            late;                   // committed on arrival
    int            commit_cycle;           // acceptance of its commit
    int            drain_cycle;
    int            squash_check;           // acceptance of the conflicting check
    int            squash_end;             // replay handshake
    int            reset_cycle;
    int            written_from[2];        // probes from this cycle on must find the half written
    int            waited_until[2];        // last probe answered WAIT with this version alone in question
  } version_t;

  typedef struct {
    bit            valid;
    line_t         line;
    logic [1:0]    chunk;
    logic [2:0]    seq;
    logic [2:0]    oldest;
    int            bank;
    int            crowded;
  } probe_t;

  typedef struct {
    bit            valid;
    line_t         line;
    logic [2:0]    seq;
    logic [2:0]    oldest;
    int            crowded;
    int            accept;
  } check_t;

  typedef struct {
    logic [2:0]    seq;
    int            check_cycle;
    int            conflict_cycle;
    int            handshake;
  } rollback_t;

  int            errors = 0;

  // VERSIONS
  version_t      versions[int];
  int            next_id = 0;
  int            line_ids[line_t][$];
  int            bank_q[BANKS][$];
  int            squashed_ids[$];

  // OPERATIONS IN FLIGHT
  probe_t        probes[2][16];
  check_t        checks[16];
  int            run_count[BANKS];

  // EPOCH STATE
  logic [2:0]    oldest = 3'd0;
  logic [2:0]    current = 3'd7;
  bit            commit_pending = 0;
  int            commit_cycle = -1;
  logic [2:0]    commit_seq = 3'd0;
  bit            commit_in_order = 0;
  bit            commit_rolled = 0;        // accepted while a rollback of its epoch was in progress
  bit            settling = 0;             // a commit's code is ambiguous until ec_ready is seen again
  logic [1:0]    settle_code = 2'd0;
  bit            err_order = 0;
  bit            err_rolled = 0;
  rollback_t     rollbacks[$];
  bit            rollback_active = 0;
  logic [2:0]    rollback_seq = 3'd0;
  int            rollback_conflict = 0;
  bit            rp_seen = 0;
  bit            rp_late_reported = 0;
  bit            replay_waiting = 0;
  bit            dr_stalled = 0;
  int            behind_beyond = 0;
  logic [LINE_ADDR_W-1:0] dr_held_addr = '0;
  logic [LINE_W-1:0]      dr_held_data = '0;

  // CORE RESET
  typedef enum int {
    PORTS_OPEN   = 0,
    PORTS_MAYBE  = 1,                      // the edge that closes them may be the second or the third
    PORTS_CLOSED = 2
  } ports_t;

  bit            armed = 0;
  bit            pin_low = 0;
  int            fall_cycle = -1000;
  int            close_cycle = -1000;
  int            rise_cycle = NEVER;
  int            first_ready = NEVER;
  int            first_st_open = NEVER;
  int            first_sc_open = NEVER;
  int            first_ec_open = NEVER;
  bit            open_late_reported = 0;
  bit            closed_reported[2] = '{1'b0, 1'b0};
  int            last_crowded = -1000;
  int            resets_seen = 0;

  // COUNTS (registers and figures)
  int            stores_accepted = 0;
  int            stores_discarded = 0;
  int            drains_accepted = 0;
  int            probes_answered = 0;
  int            checks_accepted = 0;
  int            conflicts = 0;
  int            retries = 0;
  int            forwards = 0;
  int            misses = 0;
  int            waits = 0;
  int            commits_done = 0;
  int            commits_dropped = 0;
  int            commit_order_errors = 0;
  int            rollbacks_done = 0;
  int            window_start = NEVER;
  int            window_end = NEVER;
  int            window_stores = 0;
  int            window_drains = 0;
  int            window_probes = 0;
  int            window_checks = 0;

  initial begin
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < 16; i++)
        probes[port][i].valid = 1'b0;
    for (int i = 0; i < 16; i++)
      checks[i].valid = 1'b0;
    for (int b = 0; b < BANKS; b++)
      run_count[b] = 0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 61)
      $display("ERROR further errors not printed");
  endfunction

  function automatic bit in_window(input int at);
    return at >= window_start && at < window_end;
  endfunction

  // RESET STATE
  // The ports close at the second or third edge after rst_n falls. They open with the ready flops, while a probe
  // in the cycle before may already pass the top's gate.
  function automatic ports_t ports(input int at);
    if (at < fall_cycle + 3 || (first_ready != NEVER && at >= first_ready))
      return PORTS_OPEN;
    if (at == fall_cycle + 3 || (first_ready != NEVER && at == first_ready - 1))
      return PORTS_MAYBE;
    return PORTS_CLOSED;
  endfunction

  // VISIBILITY OF A VERSION TO A PROBE OR CHECK ACCEPTED IN CYCLE at
  function automatic seen_t seen(input version_t version, input int at);
    seen_t result;
    result = SEEN_YES;
    if (at < version.accept_cycle)
      return SEEN_NO;
    if (at <= version.accept_cycle + 1)
      result = SEEN_FREE;
    if (at >= version.reset_cycle)
      return SEEN_NO;
    if (version.drain_cycle != NEVER) begin
      if (at >= version.drain_cycle + DRAIN_WINDOW)
        return SEEN_NO;
      if (at >= version.drain_cycle)
        result = SEEN_FREE;
    end
    if (version.squash_check != NEVER) begin
      if (version.squash_end != NEVER && at > version.squash_end)
        return SEEN_NO;
      if (at > version.squash_check)
        result = SEEN_FREE;
    end
    return result;
  endfunction

  function automatic bit committed_for(input version_t version, input int at);
    return version.late || version.commit_cycle < at;
  endfunction

  // A held store beyond the window is younger than every core operation, so it conflicts with every check.
  function automatic bit older_than(input version_t version, input int at, input logic [2:0] seq,
                                    input logic [2:0] oldest_then);
    int distance;
    if (committed_for(version, at))
      return 1'b1;
    distance = rel(version.seq, oldest_then);
    return distance < 3 && distance < rel(seq, oldest_then);
  endfunction

  function automatic bit conflicts_with(input version_t version, input int at, input logic [2:0] seq,
                                        input logic [2:0] oldest_then);
    int distance;
    if (committed_for(version, at))
      return 1'b0;
    distance = rel(version.seq, oldest_then);
    if (distance >= 3 && distance <= 5)
      return 1'b1;
    return distance >= rel(seq, oldest_then);
  endfunction

  function automatic bit known_written(input version_t version, input int half, input int at, input int crowded);
    int since;
    if (version.written_from[half] <= at)
      return 1'b1;
    if (version.drain_cycle != NEVER && version.drain_cycle <= at)
      return 1'b1;
    since = version.accept_cycle > crowded ? version.accept_cycle : crowded;
    return at - since > WRITE_BOUND;
  endfunction

  // SEQUENCE DISTANCES SEEN BY THE BANKS
  // Every version of the bank that its table may still hold uncommitted, against an operation of sequence number
  // seq decoded with O = oldest_then. Stores beyond the window wait in the ingress and are left out.
  function automatic void check_distances(input string what, input int at, input int bank, input logic [2:0] seq,
                                          input logic [2:0] oldest_then);
    foreach (bank_q[bank][i]) begin
      automatic version_t version = versions[bank_q[bank][i]];
      automatic int older = rel(seq, version.seq);
      automatic int younger = rel(version.seq, seq);
      if (version.late)
        continue;
      if (version.commit_cycle != NEVER && at >= version.commit_cycle + COMMIT_DELAY)
        continue;
      if (rel(version.seq, oldest_then) inside {[3:5]})
        continue;
      if (!(older inside {[1:4]} || younger inside {[0:2]}))
        fail($sformatf("%s of cycle %0d (seq %0d, O %0d) meets line %h (serial %0d, seq %0d) at distance %0d",
                       what, at, seq, oldest_then, version.line, version.serial, version.seq, older));
    end
  endfunction

  // PROBE ANSWER
  function automatic void answer_probe(input int port, input int at, input logic [1:0] status,
                                       input logic [CHUNK_W-1:0] data, input bit pair, ref bit taken[BANKS]);
    probe_t probe;
    bit retry_required;
    bit retry_allowed;
    bit lost;
    bit ok;
    string why;
    string options;
    int sure_id;
    int free_ids[$];
    int half;

    probe = probes[port][at % 16];
    retry_required = 1'b0;
    retry_allowed = 1'b0;
    why = "";
    lost = 1'b0;
    half = probe.chunk[1];

    // RETRY decisions of the top
    if (ports(at) == PORTS_CLOSED || ports(at + PROBE_LATENCY) == PORTS_CLOSED) begin
      retry_required = 1'b1;
      why = "ports closed";
    end else if (ports(at) == PORTS_MAYBE || ports(at + PROBE_LATENCY) == PORTS_MAYBE) begin
      retry_allowed = 1'b1;
    end
    if (!retry_required && port == 1 && pair) begin
      retry_required = 1'b1;
      why = "same bank as probe 0";
    end
    if (!retry_required && run_count[probe.bank] >= RETRY_RUN) begin
      retry_required = 1'b1;
      why = $sformatf("fifth consecutive probe to bank %0d", probe.bank);
    end
    foreach (rollbacks[i]) begin
      if (rel(probe.seq, probe.oldest) >= rel(rollbacks[i].seq, probe.oldest)) begin
        if (at >= rollbacks[i].conflict_cycle && at <= rollbacks[i].handshake && !retry_required) begin
          retry_required = 1'b1;
          why = $sformatf("rollback of seq %0d in progress", rollbacks[i].seq);
        end else if (at > rollbacks[i].check_cycle && at < rollbacks[i].conflict_cycle) begin
          retry_allowed = 1'b1;
        end
      end
    end

    // selection from the versions of the line
    sure_id = -1;
    if (line_ids.exists(probe.line)) begin
      foreach (line_ids[probe.line][i]) begin
        automatic int id = line_ids[probe.line][i];
        automatic version_t version = versions[id];
        automatic seen_t visible = seen(version, at);
        automatic bit older;
        if (visible == SEEN_NO)
          continue;
        older = older_than(version, at, probe.seq, probe.oldest);
        if (!older)
          continue;
        if (visible == SEEN_YES) begin
          sure_id = id;
          free_ids.delete();
        end else begin
          free_ids.push_back(id);
        end
      end
    end

    ok = 1'b0;
    options = "";
    if (retry_required) begin
      ok = status == ST_RETRY;
      options = $sformatf("RETRY (%s)", why);
    end else if (status == ST_RETRY) begin
      ok = retry_allowed;
      options = "no RETRY";
    end else begin
      int candidates[$];
      if (sure_id < 0 && status == ST_MISS)
        ok = 1'b1;
      if (sure_id < 0)
        options = "MISS";
      else
        candidates.push_back(sure_id);
      foreach (free_ids[i])
        candidates.push_back(free_ids[i]);
      if (free_ids.size() > 0 && status == ST_MISS && sure_id < 0)
        ok = 1'b1;
      foreach (candidates[i]) begin
        automatic version_t version = versions[candidates[i]];
        automatic bit may_wait = !known_written(version, half, at, probe.crowded);
        options = {options, $sformatf(" FORWARD(serial %0d)%s", version.serial, may_wait ? "/WAIT" : "")};
        if (version.drain_cycle != NEVER)
          options = {options, $sformatf(" (L2 took it in cycle %0d)", version.drain_cycle)};
        if (status == ST_FORWARD && data == chunk_data(version.serial, probe.chunk)) begin
          ok = 1'b1;
          if (versions[candidates[i]].written_from[half] > at)
            versions[candidates[i]].written_from[half] = at;
          if (half == 1 && version.waited_until[0] >= at - 1)
            fail($sformatf("line %h (serial %0d): high half forwarded in cycle %0d, low half WAIT in cycle %0d",
                           probe.line, version.serial, at, version.waited_until[0]));
        end
        if (status == ST_WAIT && may_wait)
          ok = 1'b1;
      end

      // The low half is written at least one cycle ahead of the high half.
      if (status == ST_WAIT && candidates.size() == 1) begin
        automatic int id = candidates[0];
        if (versions[id].waited_until[half] < at)
          versions[id].waited_until[half] = at;
        if (half == 0 && versions[id].written_from[1] <= at + 1)
          fail($sformatf("line %h (serial %0d): low half WAIT in cycle %0d, high half forwarded from cycle %0d",
                         probe.line, versions[id].serial, at, versions[id].written_from[1]));
      end
      if (free_ids.size() > 0 && sure_id >= 0)
        options = {options, " (or an earlier one)"};
    end

    // prN_data carries a chunk with FORWARD only
    if (status != ST_FORWARD && data != '0) begin
      ok = 1'b0;
      options = {options, " with data 0"};
    end
    if (!ok)
      fail($sformatf("probe %0d of cycle %0d (line %h chunk %0d seq %0d, O %0d) answered %s (serial %0d), expected %s",
                     port, at, probe.line, probe.chunk, probe.seq, probe.oldest, status_name(status),
                     serial_of({384'b0, data}), options));

    if (status != ST_RETRY)
      taken[probe.bank] = 1'b1;
    if (status == ST_RETRY) begin
      retries++;
    end else begin
      probes_answered++;
      if (status == ST_FORWARD)
        forwards++;
      if (status == ST_MISS)
        misses++;
      if (status == ST_WAIT)
        waits++;
      if (in_window(at) && status != ST_WAIT)
        window_probes++;
    end
  endfunction

  // CHECK RESULT
  function automatic void answer_check(input int at);
    check_t check;
    bit conflict_must;
    bit conflict_may;
    bit wait_must;
    bit wait_may;
    bit zero;

    check = checks[at % 16];
    conflict_must = 1'b0;
    conflict_may = 1'b0;
    wait_must = 1'b0;
    wait_may = 1'b0;
    if (line_ids.exists(check.line)) begin
      foreach (line_ids[check.line][i]) begin
        automatic version_t version = versions[line_ids[check.line][i]];
        automatic seen_t visible = seen(version, at);
        if (visible == SEEN_NO)
          continue;
        if (conflicts_with(version, at, check.seq, check.oldest)) begin
          conflict_may = 1'b1;
          if (visible == SEEN_YES)
            conflict_must = 1'b1;
        end
        if (older_than(version, at, check.seq, check.oldest)) begin
          wait_may = 1'b1;
          if (visible == SEEN_YES)
            wait_must = 1'b1;
        end
      end
    end
    // A result due while the ports are closed is 0 and 0.
    zero = ports(cycle) == PORTS_MAYBE && !sc_conflict && !sc_wait;
    if (ports(cycle) == PORTS_CLOSED) begin
      conflict_must = 1'b0;
      conflict_may = 1'b0;
      wait_must = 1'b0;
      wait_may = 1'b0;
    end
    if (!((sc_conflict >= conflict_must && sc_conflict <= conflict_may) || zero))
      fail($sformatf("check of cycle %0d (line %h seq %0d, O %0d): sc_conflict %0d, expected %s", at, check.line,
                     check.seq, check.oldest, sc_conflict,
                     conflict_must ? "1" : (conflict_may ? "0 or 1" : "0")));
    if (!((sc_wait >= wait_must && sc_wait <= wait_may) || zero))
      fail($sformatf("check of cycle %0d (line %h seq %0d, O %0d): sc_wait %0d, expected %s", at, check.line,
                     check.seq, check.oldest, sc_wait, wait_must ? "1" : (wait_may ? "0 or 1" : "0")));
    if (sc_conflict) begin
      conflicts++;
      if (ports(cycle) == PORTS_OPEN)
        start_rollback(check.seq, at);
    end
  endfunction

  // ROLLBACK
  function automatic void start_rollback(input logic [2:0] seq, input int check_cycle);
    rollback_t record;
    if (rollback_active && rel(seq, oldest) >= rel(rollback_seq, oldest))
      return;
    record.seq = seq;
    record.check_cycle = check_cycle;
    record.conflict_cycle = cycle;
    record.handshake = NEVER;
    rollbacks.push_back(record);
    rollback_active = 1'b1;
    rollback_seq = seq;
    rollback_conflict = cycle;
    rp_seen = 1'b0;
    rp_late_reported = 1'b0;
    foreach (versions[id]) begin
      if (versions[id].reset_cycle != NEVER || versions[id].drain_cycle != NEVER)
        continue;
      if (versions[id].squash_check != NEVER || committed_for(versions[id], cycle + 1))
        continue;
      if (rel(versions[id].seq, oldest) < rel(seq, oldest))
        continue;
      versions[id].squash_check = check_cycle;
      squashed_ids.push_back(id);
      foreach (bank_q[versions[id].bank][i]) begin
        if (bank_q[versions[id].bank][i] == id) begin
          bank_q[versions[id].bank].delete(i);
          break;
        end
      end
    end
  endfunction

  function automatic void end_rollback();
    foreach (rollbacks[i])
      if (rollbacks[i].handshake == NEVER)
        rollbacks[i].handshake = cycle;
    foreach (squashed_ids[i])
      if (versions.exists(squashed_ids[i]) && versions[squashed_ids[i]].squash_end == NEVER)
        versions[squashed_ids[i]].squash_end = cycle;
    squashed_ids.delete();
    current = rollback_seq - 3'd1;
    rollback_active = 1'b0;
    rp_seen = 1'b0;
    rollbacks_done++;
  endfunction

  // COMMIT RESOLUTION
  // A commit is processed COMMIT_DELAY edges after its acceptance in cycle a. It is dropped when a rollback of its
  // epoch or an older one is in progress in any of cycles a to a+7, the handshake cycle included.
  function automatic void resolve_commit();
    bit dropped;
    int last;
    last = commit_cycle + COMMIT_DELAY - 1;
    dropped = commit_rolled;
    foreach (rollbacks[i])
      if (rel(commit_seq, oldest) >= rel(rollbacks[i].seq, oldest) && rollbacks[i].conflict_cycle <= last &&
          (rollbacks[i].handshake == NEVER || rollbacks[i].handshake >= commit_cycle))
        dropped = 1'b1;
    if (!commit_in_order) begin
      err_order = 1'b1;
      commit_order_errors++;
    end else if (dropped) begin
      err_rolled = 1'b1;
      commits_dropped++;
      foreach (versions[id])
        if (versions[id].seq == commit_seq && !versions[id].late && versions[id].commit_cycle == NEVER &&
            versions[id].drain_cycle != NEVER && versions[id].drain_cycle >= commit_cycle)
          fail($sformatf("line %h (serial %0d) was drained, but the commit of its epoch was dropped",
                         versions[id].line, versions[id].serial));
    end else begin
      commits_done++;
      foreach (versions[id])
        if (versions[id].seq == commit_seq && !versions[id].late && versions[id].commit_cycle == NEVER &&
            versions[id].squash_check == NEVER && versions[id].reset_cycle == NEVER)
          versions[id].commit_cycle = commit_cycle;
      oldest = oldest + 3'd1;
    end
    commit_pending = 1'b0;
    commit_rolled = 1'b0;
  endfunction

  // CORE RESET: EVERYTHING BUFFERED IS LOST
  function automatic void clear_model();
    foreach (versions[id])
      if (versions[id].reset_cycle == NEVER && versions[id].drain_cycle == NEVER &&
          versions[id].squash_end == NEVER)
        versions[id].reset_cycle = cycle;
    for (int b = 0; b < BANKS; b++) begin
      bank_q[b].delete();
      run_count[b] = 0;
    end
    squashed_ids.delete();
    rollbacks.delete();
    oldest = 3'd0;
    current = 3'd7;
    commit_pending = 1'b0;
    settling = 1'b0;
    err_order = 1'b0;
    err_rolled = 1'b0;
    rollback_active = 1'b0;
    rp_seen = 1'b0;
    replay_waiting = 1'b0;
    dr_stalled = 1'b0;
    stores_accepted = 0;
    drains_accepted = 0;
    probes_answered = 0;
    checks_accepted = 0;
    conflicts = 0;
    retries = 0;
  endfunction

  function automatic void collect_garbage();
    line_t lines[$];
    foreach (line_ids[line])
      lines.push_back(line);
    foreach (lines[k]) begin
      automatic int kept[$];
      foreach (line_ids[lines[k]][i]) begin
        automatic int id = line_ids[lines[k]][i];
        automatic version_t version = versions[id];
        automatic int gone;
        gone = version.drain_cycle;
        if (version.squash_end < gone)
          gone = version.squash_end;
        if (version.reset_cycle < gone)
          gone = version.reset_cycle;
        if (gone != NEVER && gone + 64 < cycle)
          versions.delete(id);
        else
          kept.push_back(id);
      end
      if (kept.size() == 0)
        line_ids.delete(lines[k]);
      else
        line_ids[lines[k]] = kept;
    end
    while (rollbacks.size() > 0 && rollbacks[0].handshake != NEVER && rollbacks[0].handshake + 64 < cycle)
      void'(rollbacks.pop_front());
  endfunction

  // The window moves when a commit is processed.
  function automatic bit beyond_window(input version_t version);
    automatic int distance = rel(version.seq, oldest);
    return !version.late && version.commit_cycle == NEVER && version.squash_check == NEVER &&
           version.reset_cycle == NEVER && distance >= 3 && distance <= 5;
  endfunction

  // QUERIES FOR THE TESTS
  function automatic bit code_allowed(input logic [EPOCH_W-1:0] code);
    return !(settling && code == settle_code);
  endfunction

  function automatic int buffered();
    int count;
    count = 0;
    for (int b = 0; b < BANKS; b++)
      count += bank_q[b].size();
    return count;
  endfunction

  function automatic int bank_depth(input int bank);
    return bank_q[bank].size();
  endfunction

  function automatic int open_epochs();
    int distance;
    distance = rel(current, oldest);
    return distance >= 6 ? 0 : distance + 1;
  endfunction

  // SAMPLE EVERY PIN AT THE RISING EDGE
  always @(posedge clk) begin
    automatic int answer_at = cycle - PROBE_LATENCY;
    automatic logic [2:0] current_at_start;
    automatic logic [2:0] oldest_at_start;
    automatic bit handshake;
    automatic bit taken[BANKS];
    automatic bit commit_now;
    automatic ports_t state;

    // core reset
    if (!rst_n && !pin_low) begin
      pin_low = 1'b1;
      fall_cycle = cycle;
      close_cycle = cycle + 4;
      rise_cycle = NEVER;
      first_ready = NEVER;
      first_st_open = NEVER;
      first_sc_open = NEVER;
      first_ec_open = NEVER;
      open_late_reported = 1'b0;
      closed_reported[0] = 1'b0;
      closed_reported[1] = 1'b0;
    end
    if (rst_n && pin_low) begin
      pin_low = 1'b0;
      rise_cycle = cycle;
    end
    if (cycle == close_cycle) begin
      clear_model();
      armed = 1'b1;
      resets_seen++;
    end
    if (armed && rise_cycle != NEVER && cycle > rise_cycle) begin
      if ((st_ready || sc_ready || ec_ready) && first_ready == NEVER) begin
        first_ready = cycle;
        if (!(st_ready && sc_ready && ec_ready))
          fail($sformatf("ports opened one by one: st_ready %0d sc_ready %0d ec_ready %0d", st_ready, sc_ready,
                         ec_ready));
        if (cycle < rise_cycle + 3)
          fail($sformatf("ports open %0d cycles after rst_n rose", cycle - rise_cycle));
      end
      if (st_ready && first_st_open == NEVER)
        first_st_open = cycle;
      if (sc_ready && first_sc_open == NEVER)
        first_sc_open = cycle;
      if (ec_ready && first_ec_open == NEVER)
        first_ec_open = cycle;
      if (first_ready == NEVER && !open_late_reported && cycle > rise_cycle + OPEN_BOUND) begin
        fail($sformatf("ports still closed %0d cycles after rst_n rose", OPEN_BOUND));
        open_late_reported = 1'b1;
      end
    end
    state = ports(cycle);
    if (armed && state == PORTS_CLOSED && (st_ready || sc_ready || ec_ready || dr_valid || rp_valid))
      fail($sformatf("ports open during core reset: st_ready %0d sc_ready %0d ec_ready %0d dr_valid %0d rp_valid %0d",
                     st_ready, sc_ready, ec_ready, dr_valid, rp_valid));

    if (armed) begin
      if (commit_pending && cycle >= commit_cycle + COMMIT_DELAY)
        resolve_commit();
      if (ec_ready && commit_pending)
        fail($sformatf("ec_ready high %0d cycles after a commit that is not yet processed", cycle - commit_cycle));
      if (ec_ready && state == PORTS_OPEN && !rollback_active && rel(current, oldest) == 6)
        fail($sformatf("ec_ready high with no store of epoch O-1 or later (O %0d S %0d)", oldest, current));
      current_at_start = current;
      oldest_at_start = oldest;

      // answers of probes and checks accepted PROBE_LATENCY cycles ago
      for (int b = 0; b < BANKS; b++)
        taken[b] = 1'b0;
      for (int port = 0; port < 2; port++) begin
        automatic logic [1:0] status = port == 0 ? pr0_status : pr1_status;
        automatic logic [CHUNK_W-1:0] data = port == 0 ? pr0_data : pr1_data;
        if (answer_at >= 0 && probes[port][answer_at % 16].valid) begin
          answer_probe(port, answer_at, status, data,
                       probes[0][answer_at % 16].valid &&
                       probes[0][answer_at % 16].bank == probes[1][answer_at % 16].bank, taken);
        end else if (resets_seen == 1 && cycle < fall_cycle + 8) begin
          // registers start from any value at power-up until the reset has gone through
        end else if (status != ST_MISS || data != '0) begin
          // a cycle with no answer due shows MISS and 0, also while the ports are closed
          if (state == PORTS_OPEN || !closed_reported[port])
            fail($sformatf("probe %0d answered %s with data %h in a cycle with no probe due%s", port,
                           status_name(status), data, state == PORTS_OPEN ? "" :
                           " while the ports are closed (reported once a reset)"));
          if (state != PORTS_OPEN)
            closed_reported[port] = 1'b1;
        end
      end
      for (int b = 0; b < BANKS; b++)
        run_count[b] = taken[b] ? run_count[b] + 1 : 0;
      if (answer_at >= 0) begin
        probes[0][answer_at % 16].valid = 1'b0;
        probes[1][answer_at % 16].valid = 1'b0;
      end

      if (answer_at >= 0 && checks[answer_at % 16].valid) begin
        answer_check(answer_at);
        checks[answer_at % 16].valid = 1'b0;
      end else if ((sc_conflict || sc_wait) && !(resets_seen == 1 && cycle < fall_cycle + 8)) begin
        fail($sformatf("sc_conflict %0d sc_wait %0d in a cycle with no check due", sc_conflict, sc_wait));
      end

      // replay handshake
      if (rp_valid) begin
        for (int i = 0; i < 16; i++)
          if (checks[i].valid && !rp_seen)
            fail($sformatf("rp_valid rose while the check of cycle %0d still lacks its result", checks[i].accept));
        if (!rollback_active)
          fail("rp_valid high with no rollback in progress");
        else if (rp_epoch != rollback_seq[1:0])
          fail($sformatf("rp_epoch %0d, expected %0d", rp_epoch, rollback_seq[1:0]));
        rp_seen = 1'b1;
      end else if (replay_waiting && state == PORTS_OPEN) begin
        fail("rp_valid fell before rp_ready");
      end
      handshake = rp_valid && rp_ready && rollback_active;
      replay_waiting = rp_valid && !rp_ready;
      if (rollback_active && !rp_seen && !rp_late_reported && cycle > rollback_conflict + REPLAY_BOUND) begin
        fail($sformatf("rp_valid not raised %0d cycles after the conflict", REPLAY_BOUND));
        rp_late_reported = 1'b1;
      end

      // drain to L2
      if (dr_stalled && state == PORTS_OPEN && (!dr_valid || dr_addr != dr_held_addr || dr_data != dr_held_data))
        fail("dr_valid, dr_addr or dr_data changed before L2 took the line");
      dr_stalled = dr_valid && !dr_ready;
      dr_held_addr = dr_addr;
      dr_held_data = dr_data;
      if (dr_valid && dr_ready) begin
        automatic int bank = line_bank(dr_addr);
        drains_accepted++;
        if (in_window(cycle))
          window_drains++;
        if (bank_q[bank].size() == 0) begin
          fail($sformatf("L2 took line %h (serial %0d) from bank %0d, which holds no committed line", dr_addr,
                         serial_of(dr_data), bank));
        end else begin
          automatic int id = bank_q[bank][0];
          automatic int position = 0;
          if (versions[id].line != dr_addr || dr_data != line_data(versions[id].serial)) begin
            fail($sformatf("L2 took line %h (serial %0d) from bank %0d, expected line %h serial %0d", dr_addr,
                           serial_of(dr_data), bank, versions[id].line, versions[id].serial));
            foreach (bank_q[bank][i])
              if (versions[bank_q[bank][i]].serial == serial_of(dr_data) && versions[bank_q[bank][i]].line == dr_addr)
                position = i;
            id = bank_q[bank][position];
          end
          if (!(versions[id].late || versions[id].commit_cycle < cycle ||
                (commit_pending && versions[id].seq == commit_seq)))
            fail($sformatf("line %h (serial %0d, seq %0d) drained before its epoch was committed", dr_addr,
                           versions[id].serial, versions[id].seq));
          bank_q[bank].delete(position);
          versions[id].drain_cycle = cycle;
        end
      end

      // store from the matrix unit
      if (st_valid && st_ready) begin
        stores_accepted++;
        if (in_window(cycle))
          window_stores++;
        if (st_data != line_data(serial_of(st_data)))
          fail("testbench: store data does not follow the line pattern");
        // No store is taken behind a store that waits beyond the window.
        behind_beyond = 0;
        foreach (versions[id])
          if (versions[id].accept_cycle < cycle && beyond_window(versions[id]))
            behind_beyond++;
        if (behind_beyond >= 1)
          fail($sformatf("store accepted behind %0d stores that wait beyond the window (O %0d)", behind_beyond,
                         oldest));
        if (rollback_active) begin
          stores_discarded++;
        end else begin
          automatic version_t version;
          automatic logic [2:0] seq = store_seq(st_epoch, current);
          automatic int distance = rel(seq, oldest);
          version.line = st_addr;
          version.seq = seq;
          version.bank = line_bank(st_addr);
          version.serial = serial_of(st_data);
          version.accept_cycle = cycle;
          version.late = distance >= 6;
          version.commit_cycle = NEVER;
          version.drain_cycle = NEVER;
          version.squash_check = NEVER;
          version.squash_end = NEVER;
          version.reset_cycle = NEVER;
          version.written_from[0] = NEVER;
          version.written_from[1] = NEVER;
          version.waited_until[0] = -1;
          version.waited_until[1] = -1;
          versions[next_id] = version;
          line_ids[st_addr].push_back(next_id);
          bank_q[version.bank].push_back(next_id);
          next_id++;
          current = seq;
        end
      end

      // commit from the core
      commit_now = 1'b0;
      if (ec_valid && ec_ready) begin
        automatic logic [2:0] seq = op_seq(ec_epoch, oldest_at_start);
        commit_now = seq == oldest_at_start;
        if (commit_pending)
          fail($sformatf("commit accepted %0d cycles after the previous one, inside its commit pipeline",
                         cycle - commit_cycle));
        if (rel(current_at_start, oldest_at_start) == 6)
          fail("commit accepted before any store of epoch O-1 or later");
        commit_pending = 1'b1;
        commit_cycle = cycle;
        commit_seq = seq;
        commit_in_order = seq == oldest_at_start;
        commit_rolled = rollback_active && rel(seq, oldest_at_start) >= rel(rollback_seq, oldest_at_start);
        if (commit_in_order && !commit_rolled) begin
          settling = 1'b1;
          settle_code = seq[1:0];
        end
      end
      if (settling && !commit_pending && !commit_now && ec_ready)
        settling = 1'b0;

      // check from the core
      if (sc_valid && sc_ready) begin
        automatic check_t check;
        checks_accepted++;
        if (in_window(cycle))
          window_checks++;
        if (rollback_active)
          fail("check accepted during a rollback");
        check.valid = 1'b1;
        check.line = sc_addr;
        check.seq = op_seq(sc_epoch, oldest_at_start);
        check.oldest = oldest_at_start;
        check.crowded = last_crowded;
        check.accept = cycle;
        if (!code_allowed(sc_epoch) || (commit_now && check.seq == oldest_at_start))
          fail("testbench: check tagged with an epoch whose commit is in the commit pipeline");
        check_distances("check", cycle, line_bank(sc_addr), check.seq, oldest_at_start);
        checks[cycle % 16] = check;
      end else begin
        checks[cycle % 16].valid = 1'b0;
      end

      // probes from the core
      for (int port = 0; port < 2; port++) begin
        automatic bit valid = port == 0 ? pr0_valid : pr1_valid;
        automatic logic [PROBE_ADDR_W-1:0] addr = port == 0 ? pr0_addr : pr1_addr;
        automatic logic [EPOCH_W-1:0] code = port == 0 ? pr0_epoch : pr1_epoch;
        automatic probe_t probe;
        probe.valid = valid;
        probe.line = addr[39:6];
        probe.chunk = addr[5:4];
        probe.seq = op_seq(code, oldest_at_start);
        probe.oldest = oldest_at_start;
        probe.bank = line_bank(addr[39:6]);
        probe.crowded = last_crowded;
        if (valid && (!code_allowed(code) || (commit_now && probe.seq == oldest_at_start)))
          fail("testbench: probe tagged with an epoch whose commit is in the commit pipeline");
        if (valid)
          check_distances($sformatf("probe %0d", port), cycle, probe.bank, probe.seq, oldest_at_start);
        probes[port][cycle % 16] = probe;
      end

      // the rollback ends after the handshake cycle
      if (handshake)
        end_rollback();

      // crowded banks hold stores back for an unknown time
      for (int b = 0; b < BANKS; b++)
        if (bank_q[b].size() >= VERSIONS - CROWD_MARGIN)
          last_crowded = cycle;
      if (rollback_active || state != PORTS_OPEN)
        last_crowded = cycle;

      if (cycle % 64 == 0)
        collect_garbage();
    end
  end

endmodule
