  // MIXED TRAFFIC
  typedef struct {
    int tile_min;                          // stores per epoch
    int tile_max;
    int pool_size;                         // lines that are stored, probed and checked again and again
    int fresh_percent;                     // stores to lines outside the pool
    int store_percent;                     // cycles in which the matrix unit offers a store
    int skip_percent;                      // epochs opened two ahead
    int probe_percent;                     // per probe port and cycle
    int pair_percent;                      // probe 1 to the bank of probe 0
    int run_percent;                       // start of a run of probes to one bank
    int check_percent;
    int risky_percent;                     // checks with a tag that may conflict
    int commit_percent;                    // commit once the matrix unit has moved on
    int early_commit_percent;              // commit while the epoch is still being written
    int wrong_commit_percent;              // commit of an epoch that is not the oldest
    int replay_delay_max;
  } traffic_t;

  line_t       pool[$];
  logic [2:0]  matrix_seq = 3'd7;
  int          matrix_left = 0;
  int          traffic_replays = 0;
  bit          replay_was_valid = 0;
  bit          blocked_valid = 0;
  logic [1:0]  blocked_code = 2'd0;
  int          blocked_accepts = 0;
  int          last_check_tag = 0;
  logic [2:0]  last_check_seq = 3'd0;
  int          run_bank = 0;
  int          run_left = 0;

  function automatic traffic_t traffic_defaults();
    traffic_t mix;
    mix.tile_min = 1;
    mix.tile_max = 24;
    mix.pool_size = 48;
    mix.fresh_percent = 40;
    mix.store_percent = 70;
    mix.skip_percent = 5;
    mix.probe_percent = 60;
    mix.pair_percent = 10;
    mix.run_percent = 2;
    mix.check_percent = 30;
    mix.risky_percent = 20;
    mix.commit_percent = 10;
    mix.early_commit_percent = 1;
    mix.wrong_commit_percent = 0;
    mix.replay_delay_max = 20;
    return mix;
  endfunction

  function automatic void make_pool(input int size, input logic [7:0] region);
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(line_of(i % BANKS, region, $urandom_range(0, 4095)));
  endfunction

  function automatic line_t pool_line();
    return pool[$urandom_range(0, pool.size() - 1)];
  endfunction

  function automatic line_t pool_line_in(input int bank);
    line_t found[$];
    foreach (pool[i])
      if (line_bank(pool[i]) == bank)
        found.push_back(pool[i]);
    if (found.size() == 0)
      return absent_line(bank);
    return found[$urandom_range(0, found.size() - 1)];
  endfunction

  // A tag for a probe or check that is legal at this moment.
  function automatic logic [2:0] pick_seq();
    logic [2:0] seq;
    do
      seq = u_scoreboard.oldest + 3'($urandom_range(0, 3));
    while ((blocked_valid && seq[1:0] == blocked_code) || !u_scoreboard.code_allowed(seq[1:0]));
    return seq;
  endfunction

  // A code that an operation must not carry now, because a commit with it is queued or not yet processed.
  function automatic bit code_held(input logic [1:0] code);
    if (!u_scoreboard.code_allowed(code) || (blocked_valid && code == blocked_code))
      return 1'b1;
    if (u_scoreboard.commit_pending && code == u_scoreboard.commit_seq[1:0])
      return 1'b1;
    foreach (u_core.commits[i])
      if (u_core.commits[i] == code)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void traffic_start();
    matrix_seq = u_scoreboard.current;
    matrix_left = 0;
    traffic_replays = u_matrix.replays;
    blocked_valid = 1'b0;
    last_check_tag = 0;
    run_left = 0;
  endfunction

  // The matrix unit writes tiles, one epoch each, and starts again from the replayed epoch.
  function automatic void matrix_step(input traffic_t mix);
    logic [2:0] next;
    if (rp_valid && !replay_was_valid)
      u_matrix.replay_delay = $urandom_range(0, mix.replay_delay_max);
    replay_was_valid = rp_valid;
    if (u_matrix.replays != traffic_replays) begin
      traffic_replays = u_matrix.replays;
      matrix_seq = u_scoreboard.current + 3'd1;
      matrix_left = $urandom_range(mix.tile_min, mix.tile_max);
    end
    if (u_matrix.depth() >= 2 || $urandom_range(0, 99) >= mix.store_percent)
      return;
    if (matrix_left == 0) begin
      next = matrix_seq + (($urandom_range(0, 99) < mix.skip_percent) ? 3'd2 : 3'd1);
      if (rel(next, u_scoreboard.oldest) > 3 && rel(next, u_scoreboard.oldest) < 6)
        return;
      matrix_seq = next;
      matrix_left = $urandom_range(mix.tile_min, mix.tile_max);
    end
    if ($urandom_range(0, 99) < mix.fresh_percent)
      void'(u_matrix.push(line_of($urandom_range(0, BANKS - 1), 8'h03, $urandom_range(0, 32'h7fffff)), matrix_seq[1:0]));
    else
      void'(u_matrix.push(pool_line(), matrix_seq[1:0]));
    matrix_left--;
  endfunction

  // The core probes, checks and commits; it never tags an operation with an epoch it is committing.
  function automatic void core_step(input traffic_t mix);
    bit valid[2];
    line_t line[2];
    logic [2:0] seq[2];
    int tag0;
    int tag1;
    int distance;

    if (blocked_valid && u_core.commits.size() == 0 && u_core.commits_accepted != blocked_accepts)
      blocked_valid = 1'b0;

    // commits first, so no probe of this cycle carries the code being committed
    distance = rel(u_scoreboard.current, u_scoreboard.oldest);
    if (!blocked_valid && u_core.commits.size() == 0 && u_core.checks.size() == 0 && !u_scoreboard.commit_pending &&
        !u_scoreboard.settling) begin
      if ((distance >= 1 && distance <= 5 && $urandom_range(0, 99) < mix.commit_percent) ||
          (distance == 0 && $urandom_range(0, 999) < mix.early_commit_percent * 10)) begin
        blocked_valid = 1'b1;
        blocked_code = u_scoreboard.oldest[1:0];
        blocked_accepts = u_core.commits_accepted;
        u_core.push_commit(u_scoreboard.oldest[1:0]);
      end else if (distance <= 5 && $urandom_range(0, 999) < mix.wrong_commit_percent * 10) begin
        u_core.push_commit(2'(u_scoreboard.oldest + 3'($urandom_range(1, 3))));
      end
    end

    // probes
    for (int port = 0; port < 2; port++) begin
      valid[port] = $urandom_range(0, 99) < mix.probe_percent;
      line[port] = ($urandom_range(0, 99) < 75) ? pool_line() : absent_line($urandom_range(0, BANKS - 1));
      seq[port] = pick_seq();
    end
    if (run_left == 0 && $urandom_range(0, 99) < mix.run_percent) begin
      run_bank = $urandom_range(0, BANKS - 1);
      run_left = $urandom_range(4, 12);
    end
    if (run_left > 0) begin
      valid[0] = 1'b1;
      line[0] = pool_line_in(run_bank);
      run_left--;
    end
    if (valid[0] && $urandom_range(0, 99) < mix.pair_percent) begin
      valid[1] = 1'b1;
      line[1] = pool_line_in(line_bank(line[0]));
    end
    if (valid[0] || valid[1])
      u_core.push_slot(valid[0], probe_addr(line[0], 2'($urandom_range(0, 3))), seq[0][1:0],
                       valid[1], probe_addr(line[1], 2'($urandom_range(0, 3))), seq[1][1:0], tag0, tag1);

    // checks: a younger tag may follow an unanswered check, an older one waits for its result
    if (u_core.checks.size() == 0 && $urandom_range(0, 99) < mix.check_percent) begin
      logic [2:0] check_seq;
      bit answered;
      check_seq = ($urandom_range(0, 99) < mix.risky_percent) ? pick_seq() : u_scoreboard.oldest + 3'd3;
      if ((blocked_valid && check_seq[1:0] == blocked_code) || !u_scoreboard.code_allowed(check_seq[1:0]))
        check_seq = pick_seq();
      answered = last_check_tag == 0 || u_core.check_done.exists(last_check_tag);
      if (answered || rel(check_seq, u_scoreboard.oldest) >= rel(last_check_seq, u_scoreboard.oldest)) begin
        last_check_tag = u_core.push_check(($urandom_range(0, 99) < 85) ? pool_line() :
                                           absent_line($urandom_range(0, BANKS - 1)), check_seq[1:0]);
        last_check_seq = check_seq;
      end
    end

  endfunction

  task automatic run_traffic(input traffic_t mix, input int cycles);
    traffic_start();
    repeat (cycles) begin
      step();
      matrix_step(mix);
      core_step(mix);
    end
  endtask

  // Let the matrix unit and the core finish what they started.
  task automatic traffic_quiesce(input int limit = 2000);
    int start;
    start = cycle;
    while ((u_scoreboard.rollback_active || u_core.checks.size() > 0 || u_core.commits.size() > 0 || u_core.slots.size() > 0) &&
           cycle - start < limit)
      step();
    blocked_valid = 1'b0;
    step(PROBE_LATENCY + 2);
  endtask
