  // SUSTAINED WORKLOAD
  line_t       recent_line[BANKS][$];
  int          recent_cycle[BANKS][$];
  logic [2:0]  recent_seq[BANKS][$];

  function automatic line_t tile_line(input int pattern, input line_t base, input int index);
    case (pattern)
      0:       return base + line_t'(index);                               // sequential lines
      1:       return base + line_t'((index / 4) * 8 + index % 4);          // 512 B row pitch
      default: return base + line_t'((index / 4) * 64 + index % 4);         // 4 KiB row pitch
    endcase
  endfunction

  function automatic void remember(input line_t line, input logic [2:0] seq);
    automatic int bank = line_bank(line);
    recent_line[bank].push_back(line);
    recent_cycle[bank].push_back(cycle);
    recent_seq[bank].push_back(seq);
    if (recent_line[bank].size() > 48) begin
      void'(recent_line[bank].pop_front());
      void'(recent_cycle[bank].pop_front());
      void'(recent_seq[bank].pop_front());
    end
  endfunction

  // A line of this bank stored at least age cycles ago, or a line that was never stored.
  function automatic line_t workload_line(input int bank, input int age);
    for (int i = recent_line[bank].size() - 1; i >= 0; i--)
      if (cycle - recent_cycle[bank][i] >= age)
        return recent_line[bank][i];
    return absent_line(bank);
  endfunction

  // A probe tag after the oldest epoch, never the code of an epoch whose commit is still settling.
  function automatic logic [1:0] workload_code();
    logic [1:0] code;
    do
      code = 2'(u_scoreboard.oldest + 3'($urandom_range(1, 3)));
    while (!u_scoreboard.code_allowed(code) || (blocked_valid && code == u_scoreboard.oldest[1:0]));
    return code;
  endfunction

  // Cycles from a probe on the pins to its answer, measured at the pins.
  task automatic measure_latency(input int port, input line_t line, input logic [2:0] seq, output int latency);
    int tag0;
    int tag1;
    int sent;
    latency = 99;
    if (port == 0)
      u_core.push_slot(1'b1, probe_addr(line, 2'd1), seq[1:0], 1'b0, '0, '0, tag0, tag1);
    else
      u_core.push_slot(1'b0, '0, '0, 1'b1, probe_addr(line, 2'd1), seq[1:0], tag0, tag1);
    sent = -1;
    for (int waited = 0; waited < 24 && latency == 99; waited++) begin
      @(posedge clk);
      if (sent < 0 && (port == 0 ? pr0_valid : pr1_valid))
        sent = cycle;
      else if (sent >= 0 && (port == 0 ? pr0_status : pr1_status) != ST_MISS)
        latency = cycle - sent;
    end
    step();
  endtask

  task automatic test_workload();
    localparam int WARMUP = 400;
    localparam int WINDOW = 4000;
    int          pattern;
    line_t       base;
    int          index;
    logic [2:0]  seq;
    int          order[BANKS];
    int          start;
    int          latency[BANKS];
    int          worst;
    int          best;
    int          tag0;
    int          tag1;
    bit          stopping;
    realtime     window_start_ns;
    realtime     window_end_ns;

    u_core.keep_answers = 0;
    u_l2.keep_log = 0;
    u_l2.mode = u_l2.L2_READY;
    seq = next_epoch();
    pattern = 0;
    index = 0;
    base = {8'h04, 14'($urandom), 12'h000};
    stopping = 0;
    start = cycle + WARMUP;
    u_scoreboard.window_start = start;
    u_scoreboard.window_end = start + WINDOW;
    blocked_valid = 0;

    while (!(stopping && index == 0)) begin
      step();
      if (cycle == start)
        window_start_ns = $realtime - period_ns * 0.1;
      if (cycle >= start + WINDOW && !stopping) begin
        window_end_ns = $realtime - period_ns * 0.1;
        stopping = 1;
      end

      // matrix unit: one 64-line tile per epoch, a line a cycle
      while (u_matrix.depth() < 3 && !(stopping && index == 0)) begin
        automatic line_t line = tile_line(pattern, base, index);
        void'(u_matrix.push(line, seq[1:0]));
        remember(line, seq);
        index++;
        if (index == 64) begin
          index = 0;
          pattern = (pattern + 1) % 3;
          base = {8'h04, 14'($urandom), 12'h000};
          if (!stopping)
            seq = seq + 3'd1;
        end
      end

      // core: commit each epoch once the matrix unit has moved on
      if (blocked_valid && u_core.commits.size() == 0)
        blocked_valid = 0;
      if (!blocked_valid && !stopping && !u_scoreboard.commit_pending && !u_scoreboard.settling &&
          rel(u_scoreboard.current, u_scoreboard.oldest) inside {[1:5]}) begin
        blocked_valid = 1;
        u_core.push_commit(u_scoreboard.oldest[1:0]);
      end

      // core: two probes to different banks and one check per cycle
      if (cycle % 4 == 0) begin
        for (int b = 0; b < BANKS; b++)
          order[b] = b;
        for (int b = BANKS - 1; b > 0; b--) begin
          automatic int other = $urandom_range(0, b);
          automatic int kept = order[b];
          order[b] = order[other];
          order[other] = kept;
        end
      end
      if (!stopping) begin
        automatic int slot = cycle % 4;
        automatic line_t line0 = ($urandom_range(0, 1) == 0) ? workload_line(order[2 * slot], 48) :
                                 absent_line(order[2 * slot]);
        automatic line_t line1 = ($urandom_range(0, 1) == 0) ? workload_line(order[2 * slot + 1], 48) :
                                 absent_line(order[2 * slot + 1]);
        u_core.push_slot(1'b1, probe_addr(line0, 2'($urandom)), workload_code(), 1'b1,
                         probe_addr(line1, 2'($urandom)), workload_code(), tag0, tag1);
        if (u_core.checks.size() < 2)
          void'(u_core.push_check(($urandom_range(0, 1) == 0) ? workload_line($urandom_range(0, BANKS - 1), 0) :
                                  absent_line($urandom_range(0, BANKS - 1)),
                                  u_scoreboard.code_allowed(2'(u_scoreboard.oldest + 3'd3)) ? 2'(u_scoreboard.oldest + 3'd3) :
                                                                             2'(u_scoreboard.oldest + 3'd2)));
      end
      if (cycle > start + WINDOW + 2000) begin
        fail("workload did not wind down");
        break;
      end
    end

    $display("FIGURE store_lines_per_kcycle %0d", u_scoreboard.window_stores * 1000 / WINDOW);
    $display("FIGURE drain_lines_per_kcycle %0d", u_scoreboard.window_drains * 1000 / WINDOW);
    $display("FIGURE probes_per_kcycle %0d", u_scoreboard.window_probes * 1000 / WINDOW);
    $display("FIGURE checks_per_kcycle %0d", u_scoreboard.window_checks * 1000 / WINDOW);
    $display("FIGURE window_start_ns %0d", longint'($floor(window_start_ns)));
    $display("FIGURE window_end_ns %0d", longint'($ceil(window_end_ns)));

    // latency of every bank on both probe ports, against the last tile, left uncommitted
    wait_stores();
    for (int waited = 0; waited < 400 && (u_core.checks.size() > 0 || u_core.commits.size() > 0); waited++)
      step();
    for (int k = 0; k < 4 && rel(u_scoreboard.current, u_scoreboard.oldest) inside {[1:5]}; k++)
      commit_epoch(u_scoreboard.oldest);
    step(200);
    u_core.keep_answers = 1;
    worst = 0;
    best = 99;
    for (int b = 0; b < BANKS; b++) begin
      automatic line_t line = absent_line(b);
      for (int i = recent_line[b].size() - 1; i >= 0; i--)
        if (recent_seq[b][i] == u_scoreboard.current) begin
          line = recent_line[b][i];
          break;
        end
      latency[b] = 0;
      for (int port = 0; port < 2; port++) begin
        int measured;
        measure_latency(port, line, u_scoreboard.current + 3'd1, measured);
        step(4);
        if (measured > latency[b])
          latency[b] = measured;
      end
      if (latency[b] > worst)
        worst = latency[b];
      if (latency[b] < best)
        best = latency[b];
      expect_true(latency[b] == PROBE_LATENCY, $sformatf("probe latency of bank %0d is %0d cycles", b, latency[b]));
    end
    $display("FIGURE probe_latency_cycles %0d", worst);
    $display("FIGURE probe_latency_spread_cycles %0d", worst - best);
    drain_all();
    idle_window();
    expect_true(u_scoreboard.window_stores * 1000 / WINDOW >= 990, "workload: fewer than 990 stores per kcycle");
    expect_true(u_scoreboard.window_drains * 1000 / WINDOW >= 990, "workload: fewer than 990 drains per kcycle");
    expect_true(u_scoreboard.window_probes * 1000 / WINDOW >= 1980, "workload: fewer than 1980 probes per kcycle");
    expect_true(u_scoreboard.window_checks * 1000 / WINDOW >= 990, "workload: fewer than 990 checks per kcycle");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Idle stretch for power: the buffer is empty, clocks run and no request input moves.
  task automatic idle_window();
    int idle_cycles;
    int quiet;
    realtime idle_start_ns;

    idle_cycles = 500;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    expect_true(u_matrix.depth() == 0 && u_core.slots.size() == 0 && u_core.checks.size() == 0 &&
                u_core.commits.size() == 0 && u_ring.idle(), "idle window: requests still queued");

    // at least 50 cycles after the last dr_valid, so every clock gate has closed
    quiet = 0;
    for (int waited = 0; waited < 1000 && quiet < 50; waited++) begin
      step();
      quiet = dr_valid ? 0 : quiet + 1;
    end
    expect_true(quiet >= 50, "idle window: dr_valid did not stay low");

    @(posedge clk);
    idle_start_ns = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'($floor(idle_start_ns)));
    repeat (idle_cycles) begin
      @(posedge clk);
      if (st_valid || pr0_valid || pr1_valid || sc_valid || ec_valid || rp_ready || ring_in_valid)
        fail("idle window: a request input moved");
      if (dr_valid || rp_valid)
        fail("idle window: dr_valid or rp_valid high with the buffer empty");
    end
    $display("FIGURE idle_end_ns %0d", longint'($ceil($realtime)));
    step();
  endtask

  // PROBE OUTCOMES ON EVERY BANK
  task automatic probe_run(input int port, input line_t lines[6], input logic [2:0] seq, input int other_bank,
                           input int unsigned serials[6]);
    int tags[6][2];
    for (int k = 0; k < 6; k++) begin
      automatic line_t other = absent_line((other_bank + k % 2) % BANKS);
      if (port == 0)
        u_core.push_slot(1'b1, probe_addr(lines[k], 2'(k)), seq[1:0], 1'b1, probe_addr(other, 2'd0), seq[1:0],
                         tags[k][0], tags[k][1]);
      else
        u_core.push_slot(1'b1, probe_addr(other, 2'd0), seq[1:0], 1'b1, probe_addr(lines[k], 2'(k)), seq[1:0],
                         tags[k][0], tags[k][1]);
    end
    for (int k = 0; k < 6; k++) begin
      logic [1:0] status;
      logic [CHUNK_W-1:0] data;
      wait_answer(tags[k][port], status, data);
      check_answer($sformatf("run of probes on port %0d, probe %0d", port, k + 1), status, data,
                   k == 4 ? ST_RETRY : ST_FORWARD, serials[k], 2'(k));
      wait_answer(tags[k][1 - port], status, data);
      check_answer($sformatf("probe on port %0d beside a run", 1 - port), status, data, ST_MISS, 0, 2'd0);
    end
  endtask

  task automatic test_probes();
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0]  e;
      int          bank_waits;
      line_t       fill[32];
      int unsigned fill_serial[32];
      line_t       held;
      line_t       behind;
      int unsigned held_serial;
      int tag0;
      int tag1;
      logic [1:0] status;
      logic [CHUNK_W-1:0] data;
      line_t       run_lines[6];
      int unsigned run_serials[6];

      bank_waits = 0;
      // a probe two cycles after a store must see it, most likely before its second half is written
      e = next_epoch();
      for (int attempt = 0; attempt < 4; attempt++) begin
        automatic line_t fresh = line_of(bank, 8'h13, bank * 16 + attempt);
        automatic int tags[4];
        for (int waited = 0; waited < 20 && !st_ready; waited++)
          step();
        void'(store(fresh, e));
        for (int k = 0; k < 4; k++)
          u_core.push_slot(k >= 2, probe_addr(fresh, 2'(2 + k % 2)), 2'(e + 3'd1), 1'b0, '0, '0, tags[k], tag1);
        for (int k = 2; k < 4; k++) begin
          wait_answer(tags[k], status, data);
          if (status == ST_WAIT)
            bank_waits++;
        end
        step(8);
      end

      // 32 versions fill the bank, the 33rd store may wait in the ingress for an entry credit
      u_l2.mode = u_l2.L2_STALL;
      for (int i = 0; i < 32; i++) begin
        fill[i] = line_of(bank, 8'h10, bank * 256 + i);
        fill_serial[i] = store(fill[i], e);
      end
      held = line_of(bank, 8'h10, bank * 256 + 100);
      held_serial = store(held, e);
      behind = line_of((bank + 3) % BANKS, 8'h10, bank * 256 + 101);
      void'(store(behind, e));
      settle(60);
      if (u_matrix.depth() <= 1) begin
        expect_probe($sformatf("bank %0d: probe of a store held in the ingress", bank), 0, held, 2'd0, e + 3'd1,
                     ST_WAIT);
        bank_waits++;
      end else begin
        note($sformatf("bank %0d: the 33rd store was not accepted, so no store waits in the ingress", bank));
        expect_probe($sformatf("bank %0d: probe of a store not accepted", bank), 0, held, 2'd0, e + 3'd1, ST_MISS);
        probe_answer(1, fill[31], 2'd3, e + 3'd1, status, data);
        if (status == ST_WAIT)
          bank_waits++;
      end
      expect_true(bank_waits > 0, $sformatf("bank %0d never answered WAIT", bank));

      expect_probe($sformatf("bank %0d: forward", bank), 0, fill[0], 2'd1, e + 3'd1, ST_FORWARD, fill_serial[0]);
      expect_probe($sformatf("bank %0d: forward on probe 1", bank), 1, fill[1], 2'd2, e + 3'd1, ST_FORWARD,
                   fill_serial[1]);
      expect_probe($sformatf("bank %0d: miss", bank), 0, absent_line(bank), 2'd3, e + 3'd1, ST_MISS);
      expect_probe($sformatf("bank %0d: a version of the probe's own epoch is not older", bank), 1, fill[2], 2'd0, e,
                   ST_MISS);

      // two probes to the bank in one cycle: probe 1 retries
      u_core.push_slot(1'b1, probe_addr(fill[3], 2'd0), 2'(e + 3'd1), 1'b1, probe_addr(fill[4], 2'd3),
                       2'(e + 3'd1), tag0, tag1);
      wait_answer(tag0, status, data);
      check_answer($sformatf("bank %0d: probe 0 of a same-bank pair", bank), status, data, ST_FORWARD, fill_serial[3],
                   2'd0);
      wait_answer(tag1, status, data);
      check_answer($sformatf("bank %0d: probe 1 of a same-bank pair", bank), status, data, ST_RETRY, 0, 2'd0);

      // six consecutive probes to the bank: the fifth retries, the sixth starts a new run
      for (int k = 0; k < 6; k++) begin
        run_lines[k] = fill[5 + k];
        run_serials[k] = fill_serial[5 + k];
      end
      probe_run(0, run_lines, e + 3'd1, (bank + 5) % BANKS, run_serials);
      for (int k = 0; k < 6; k++) begin
        run_lines[k] = fill[11 + k];
        run_serials[k] = fill_serial[11 + k];
      end
      probe_run(1, run_lines, e + 3'd1, (bank + 6) % BANKS, run_serials);

      commit_epoch(e);
      u_l2.mode = u_l2.L2_READY;
      for (int waited = 0; waited < 800 && (u_scoreboard.buffered() > 0 || u_matrix.depth() > 0); waited++)
        step();
      expect_true(u_scoreboard.buffered() == 0, $sformatf("bank %0d: lines still buffered after the commit", bank));
    end

    dr6_probe_stream();
    dr10_idle_bank();
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("CASE every slot of bank %0d", bank);
      slot_sweep(bank);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("CASE halves of a line written in order in bank %0d", bank);
      halves_in_order(bank);
      $display("CASE tags of other banks' stores at every slot of bank %0d", bank);
      sibling_sweep(bank);
    end
    drain_all();
  endtask

  // DR-6: a probe every cycle to one bank must leave room for its writes and drains.
  task automatic dr6_probe_stream();
    logic [2:0]  e;
    line_t       hot;
    int unsigned hot_serial;
    int unsigned serials[16];
    int          tags[$];
    int          retried;
    int          tag0;
    int          tag1;

    $display("CASE DR-6 probe stream to one bank with stores pending");
    drain_all();
    e = next_epoch();
    hot = line_of(5, 8'h11, 0);
    hot_serial = store(hot, e);
    settle(40);
    for (int k = 0; k < 500; k++) begin
      u_core.push_slot(1'b1, probe_addr(hot, 2'(k)), 2'(e + 3'd1), 1'b0, '0, '0, tag0, tag1);
      tags.push_back(tag0);
      if (k == 20)
        for (int i = 0; i < 16; i++)
          serials[i] = store(line_of(5, 8'h11, 1 + i), e);
      if (k == 80)
        u_core.push_commit(e[1:0]);
      step();
    end
    step(PROBE_LATENCY + 2);
    retried = 0;
    foreach (tags[i]) begin
      if (u_core.answers.exists(tags[i])) begin
        if (u_core.answers[tags[i]].status == ST_RETRY)
          retried++;
        u_core.answers.delete(tags[i]);
      end
    end
    expect_true(retried >= 90 && retried <= 110, $sformatf("DR-6: %0d of 500 probes retried, expected 100", retried));
    expect_true(u_l2.drained_serial(hot_serial), "DR-6: the probed line was not drained");
    for (int i = 0; i < 16; i++)
      expect_true(u_l2.drained_serial(serials[i]), $sformatf("DR-6: store %0d to the probed bank did not land", i));
  endtask

  // DR-10: a probe and a commit that reach a bank whose clock gate has long been closed.
  task automatic dr10_idle_bank();
    logic [2:0]  e;
    line_t       line;
    int unsigned serial;

    $display("CASE DR-10 probe and commit to an idle bank");
    drain_all();
    step(300);
    e = next_epoch();
    line = line_of(3, 8'h12, 0);
    serial = store(line, e);
    step(300);
    expect_probe("DR-10: probe to an idle bank", 0, line, 2'd3, e + 3'd1, ST_FORWARD, serial);
    expect_probe("DR-10: probe 1 to an idle bank", 1, line_of(6, 8'h12, 1), 2'd0, e + 3'd1, ST_MISS);
    step(300);
    commit_epoch(e);
    step(300);
    expect_true(u_l2.drained_serial(serial), "DR-10: line not drained after a commit to an idle bank");
  endtask

  // EPOCHS
  task automatic test_epochs();
    dr1_operation_order();
    dr2_commit_during_probe();
    dr3_commit_over_held_store();
    dr15_commit_behind_credits();
    dr17_long_epoch();
    epoch_wrap_directed();
    full_window();
    commit_out_of_order();
    commit_without_store();
    dr20_commit_with_store_beyond();
    dr22_held_store_overtaken();
    dr23_check_of_store_beyond();
    dr25_store_after_check();
    begin
      traffic_t mix;
      mix = traffic_defaults();
      mix.tile_min = 1;
      mix.tile_max = 6;
      mix.commit_percent = 40;
      mix.risky_percent = 10;
      mix.wrong_commit_percent = 2;
      make_pool(24, 8'h2f);
      u_l2.mode = u_l2.L2_BURSTS;
      u_l2.stall_min = 20;
      u_l2.stall_max = 150;
      run_traffic(mix, 3000);
      traffic_quiesce();
      drain_all();
    end
  endtask

  // DR-1: a probe or check tagged e is ordered after the stores of e-1 and before those of e.
  task automatic dr1_operation_order();
    logic [2:0]  e;
    line_t       line;
    int unsigned serial[3];
    int          replays;

    $display("CASE DR-1 load and check tagged e against versions of e-1, e and e+1");
    drain_all();
    e = next_epoch();
    line = line_of(1, 8'h20, 0);
    for (int k = 0; k < 3; k++)
      serial[k] = store(line, e + 3'(k));
    settle(40);
    expect_probe("DR-1: probe tagged e-1", 0, line, 2'd0, e, ST_MISS);
    expect_probe("DR-1: probe tagged e", 0, line, 2'd1, e + 3'd1, ST_FORWARD, serial[0]);
    expect_probe("DR-1: probe tagged e+1", 1, line, 2'd2, e + 3'd2, ST_FORWARD, serial[1]);
    expect_probe("DR-1: probe after the youngest", 0, line, 2'd3, e + 3'd3, ST_FORWARD, serial[2]);
    expect_check("DR-1: check after the youngest", line, e + 3'd3, 1'b0, 1'b1);
    replays = u_matrix.replays;
    expect_check("DR-1: check tagged e", line, e + 3'd1, 1'b1, 1'b1);
    for (int waited = 0; waited < 200 && u_matrix.replays == replays; waited++)
      step();
    expect_true(u_matrix.replays == replays + 1, "DR-1: no replay after the conflict");
    expect_true(u_matrix.last_replay_epoch == 2'(e + 3'd1), "DR-1: replay of the wrong epoch");
    step(4);
    expect_probe("DR-1: after the rollback only e-1 is left", 0, line, 2'd0, e + 3'd3, ST_FORWARD, serial[0]);
    drain_all();
    expect_true(u_l2.drained_serial(serial[0]) && !u_l2.drained_serial(serial[1]) && !u_l2.drained_serial(serial[2]),
                "DR-1: L2 got a rolled-back version");
  endtask

  // DR-2: probes on both sides of a commit, with three epochs open.
  task automatic dr2_commit_during_probe();
    logic [2:0]  e;
    line_t       line;
    line_t       other;
    int unsigned serial[3];
    int          tags[6];
    int          commit_at;
    logic [1:0]  status;
    logic [CHUNK_W-1:0] data;

    $display("CASE DR-2 probe in the cycle of a commit, window full");
    drain_all();
    e = next_epoch();
    line = line_of(2, 8'h21, 0);
    other = line_of(6, 8'h21, 1);
    serial[0] = store(line, e);
    serial[1] = store(other, e + 3'd1);
    serial[2] = store(line, e + 3'd2);
    settle(40);
    expect_true(u_scoreboard.open_epochs() == 3, "DR-2: window not full");
    for (int waited = 0; waited < 50 && !ec_ready; waited++)
      step();

    // the last probe tagged e goes one cycle ahead of the commit, others go with it and after it
    u_core.push_slot(1'b1, probe_addr(line, 2'd0), e[1:0], 1'b1, probe_addr(other, 2'd1), 2'(e + 3'd3),
                     tags[0], tags[1]);
    step();
    commit_at = cycle;
    u_core.push_slot(1'b1, probe_addr(line, 2'd1), 2'(e + 3'd1), 1'b1, probe_addr(other, 2'd2), 2'(e + 3'd3),
                     tags[2], tags[3]);
    u_core.push_commit(e[1:0]);
    u_core.push_slot(1'b1, probe_addr(line, 2'd2), 2'(e + 3'd2), 1'b1, probe_addr(other, 2'd3), 2'(e + 3'd2),
                     tags[4], tags[5]);
    wait_answer(tags[0], status, data);
    check_answer("DR-2: last probe tagged e before its commit", status, data, ST_MISS, 0, 2'd0);
    wait_answer(tags[1], status, data);
    check_answer("DR-2: probe after the youngest before the commit", status, data, ST_FORWARD, serial[1], 2'd1);
    wait_answer(tags[2], status, data);
    check_answer("DR-2: probe tagged e+1 in the commit cycle", status, data, ST_FORWARD, serial[0], 2'd1);
    wait_answer(tags[3], status, data);
    check_answer("DR-2: probe after the youngest in the commit cycle", status, data, ST_FORWARD, serial[1], 2'd2);
    wait_answer(tags[4], status, data);
    check_answer("DR-2: probe tagged e+2 after the commit", status, data, ST_FORWARD, serial[0], 2'd2);
    wait_answer(tags[5], status, data);
    check_answer("DR-2: probe tagged e+2 of the other line after the commit", status, data, ST_FORWARD, serial[1],
                 2'd3);
    expect_true(u_core.last_commit_cycle == commit_at, "DR-2: commit not accepted in the cycle of the probes");
    for (int waited = 0; waited < 40 && (u_scoreboard.commit_pending || u_scoreboard.settling); waited++)
      step();
    expect_probe("DR-2: after the commit", 0, line, 2'd2, e + 3'd1, ST_FORWARD, serial[0]);
    expect_probe("DR-2: code of e after its commit is after the youngest", 1, line, 2'd3, e + 3'd4, ST_FORWARD,
                 serial[2]);
    drain_all();
  endtask

  // Fill one bank with 32 versions of epoch e and leave one more store of e waiting for an entry.
  task automatic fill_bank(input int bank, input logic [7:0] region, input logic [2:0] e, output line_t held,
                           output int unsigned held_serial, output int unsigned serials[32]);
    for (int i = 0; i < 32; i++)
      serials[i] = store(line_of(bank, region, i), e);
    held = line_of(bank, region, 100);
    held_serial = store(held, e);
    settle(40);
    if (u_matrix.depth() > 0)
      note($sformatf("bank %0d full: the next store waits at the pins", bank));
  endtask

  // DR-3: commit while a store of that epoch is held by back-pressure.
  task automatic dr3_commit_over_held_store();
    logic [2:0]  e;
    line_t       held;
    int unsigned held_serial;
    int unsigned serials[32];

    $display("CASE DR-3 commit while a store of that epoch is held by back-pressure");
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    e = next_epoch();
    fill_bank(2, 8'h22, e, held, held_serial, serials);
    commit_epoch(e, 100);
    expect_check("DR-3: check of the held store after the commit", held, e + 3'd1, 1'b0, u_matrix.depth() == 0);
    u_l2.mode = u_l2.L2_READY;
    step(400);
    expect_true(u_l2.drained_serial(held_serial), "DR-3: the held store was not drained");
    drain_all();
  endtask

  // DR-15: a commit while stores of the next epoch wait for credits.
  task automatic dr15_commit_behind_credits();
    logic [2:0]  e;
    int unsigned serials[16];

    $display("CASE DR-15 commit while stores wait for credits");
    drain_all();
    e = next_epoch();
    for (int i = 0; i < 16; i++)
      serials[i] = store(line_of(0, 8'h23, i), e);
    for (int i = 0; i < 20; i++)
      void'(store(line_of(0, 8'h23, 16 + i), e + 3'd1));
    settle(60);
    commit_epoch(e, 200);
    wait_stores(400);
    expect_true(u_matrix.depth() == 0, "DR-15: stores of the next epoch never landed");
    step(100);
    for (int i = 0; i < 16; i++)
      expect_true(u_l2.drained_serial(serials[i]), $sformatf("DR-15: line %0d of the committed epoch not drained", i));
    drain_all();
  endtask

  // DR-17: 40 stores of one epoch to one line of one bank, committed before the last store.
  task automatic dr17_long_epoch();
    logic [2:0]  e;
    line_t       line;
    int unsigned serials[40];

    $display("CASE DR-17 40 stores of one epoch to one bank");
    drain_all();
    e = next_epoch();
    line = line_of(0, 8'h24, 0);
    for (int i = 0; i < 40; i++)
      serials[i] = store(line, e);
    settle(60);
    if (u_matrix.depth() == 0)
      note("DR-17: all 40 stores were accepted before the commit");
    commit_epoch(e, 200);
    wait_stores(600);
    expect_true(u_matrix.depth() == 0, "DR-17: stores after the commit never landed");
    step(20);
    expect_probe("DR-17: probe after the last store", 0, line, 2'd2, e + 3'd1, ST_FORWARD, serials[39]);
    step(200);
    for (int i = 0; i < 40; i++)
      expect_true(u_l2.drained_serial(serials[i]), $sformatf("DR-17: version %0d not drained", i));
    drain_all();
  endtask

  // A committed version waits for L2 while its sequence number comes round again.
  task automatic epoch_wrap_directed();
    logic [2:0]  first;
    logic [2:0]  e;
    line_t       line;
    int unsigned old_serial;
    int unsigned new_serial;

    $display("CASE epoch wrap with a committed version still buffered");
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    first = next_epoch();
    line = line_of(1, 8'h25, 0);
    old_serial = store(line, first);
    commit_epoch(first);
    for (int k = 1; k < 8; k++) begin
      e = next_epoch();
      void'(store(line_of(k % BANKS, 8'h25, k), e));
      step(4);
      commit_epoch(e);
    end
    e = next_epoch();
    expect_true(e == first, "epoch wrap: sequence number did not come round");
    new_serial = store(line, e);
    settle(40);
    expect_probe("epoch wrap: probe tagged with the reused epoch", 0, line, 2'd0, e, ST_FORWARD, old_serial);
    expect_probe("epoch wrap: probe of the next epoch", 1, line, 2'd1, e + 3'd1, ST_FORWARD, new_serial);
    expect_check("epoch wrap: check of the next epoch", line, e + 3'd1, 1'b0, 1'b1);
    expect_check("epoch wrap: check after the youngest", line, e + 3'd3, 1'b0, 1'b1);
    drain_all();
  endtask

  // Three epochs open and a store of a fourth waiting for the oldest to commit.
  task automatic full_window();
    logic [2:0]  e;
    line_t       lines[4];
    int unsigned serials[4];

    $display("CASE full window with a fourth epoch waiting");
    drain_all();
    e = next_epoch();
    for (int k = 0; k < 4; k++) begin
      lines[k] = line_of(k * 2, 8'h26, k);
      serials[k] = store(lines[k], e + 3'(k));
    end
    settle(40);
    expect_true(u_matrix.depth() == 0 && !st_ready,
                "full window: the store beyond the window is taken and st_ready is low behind it");
    expect_probe("full window: the fourth epoch is not older than any probe", 0, lines[3], 2'd0, e + 3'd3, ST_MISS);

    // no store is taken behind the waiting one
    void'(store(line_of(5, 8'h26, 10), e + 3'd3));
    void'(store(line_of(6, 8'h26, 11), e + 3'd3));
    settle(20);
    expect_true(u_matrix.depth() == 2 && !st_ready,
                $sformatf("full window: %0d stores taken behind the store beyond the window, expected 0",
                          2 - u_matrix.depth()));
    expect_probe("full window: the third epoch", 1, lines[2], 2'd0, e + 3'd3, ST_FORWARD, serials[2]);
    commit_epoch(e);
    step(40);
    expect_true(u_matrix.depth() == 0, "full window: the fourth epoch did not enter after the commit");
    expect_probe("full window: the fourth epoch after the commit", 0, lines[3], 2'd1, e + 3'd4, ST_FORWARD,
                 serials[3]);
    drain_all();
    for (int k = 0; k < 4; k++)
      expect_true(u_l2.drained_serial(serials[k]), $sformatf("full window: epoch %0d not drained", k));
  endtask

  // A commit of an epoch that is not the oldest is ignored.
  task automatic commit_out_of_order();
    logic [2:0]  e;
    int unsigned serials[2];
    int          drained;

    $display("CASE commit of an epoch that is not the oldest");
    drain_all();
    e = next_epoch();
    serials[0] = store(line_of(3, 8'h27, 0), e);
    serials[1] = store(line_of(4, 8'h27, 1), e + 3'd1);
    step(20);
    drained = u_l2.drained;
    commit_epoch(e + 3'd1);
    step(60);
    expect_true(u_l2.drained == drained, "out-of-order commit: L2 got an uncommitted line");
    expect_true(u_scoreboard.err_order, "out-of-order commit: not seen as an ordering error");
    commit_epoch(e);
    step(60);
    expect_true(u_l2.drained_serial(serials[0]) && !u_l2.drained_serial(serials[1]),
                "out-of-order commit: wrong lines drained after the commit of the oldest");
    drain_all();
  endtask

  // After a commit of an epoch with no store, S is O-2 and ec_ready stays low until a store arrives. That store
  // carries the committed epoch's code, so it is late and drains without a commit of its own. DR-22: a probe
  // with that code, sent two cycles after the late store, gets WAIT or FORWARD, never MISS.
  task automatic commit_without_store();
    logic [2:0]  e;
    int unsigned late;
    int          previous;
    int          tags[3];
    int          tag1;
    logic [1:0]  status;
    logic [CHUNK_W-1:0] data;

    $display("CASE DR-22 commit of an epoch with no store, then a late store");
    drain_all();
    expect_true(u_scoreboard.open_epochs() == 0, "empty commit: epochs still open");
    e = u_scoreboard.oldest;
    if (rel(u_scoreboard.current, e) == 7) begin
      commit_epoch(e);
      expect_true(u_scoreboard.oldest == e + 3'd1, "empty commit: the empty epoch was not committed");
      previous = u_core.commits_accepted;
      u_core.push_commit(2'(e + 3'd1));
      step(30);
      expect_true(u_core.commits_accepted == previous && !ec_ready,
                  "empty commit: commit accepted with no store of epoch O-1 or later");
      late = store(line_of(2, 8'h28, 0), e);
      for (int k = 0; k < 3; k++)
        u_core.push_slot(k == 2, probe_addr(line_of(2, 8'h28, 0), 2'd0), e[1:0], 1'b0, '0, '0, tags[k], tag1);
      wait_answer(tags[2], status, data);
      expect_true(status == ST_WAIT || status == ST_FORWARD,
                  $sformatf("DR-22: probe of a late store answered %s", status_name(status)));
      step(60);
      expect_true(u_l2.drained_serial(late), "empty commit: the late store was not drained");
      expect_true(u_core.commits_accepted == previous + 1, "empty commit: commit not accepted after the late store");
      step(20);
    end else begin
      note("empty commit: S is not O-1 after the drain, case skipped");
    end
  endtask

  // DR-20: ec(O) with S = O-1, then a store of O and a store of O+3 that waits beyond the window. The commit does
  // not wait for the held store, and the store drains after ec(O+1) to ec(O+3).
  task automatic dr20_commit_with_store_beyond();
    logic [2:0]  o;
    int unsigned serials[2];

    $display("CASE DR-20 commit with a store beyond the window behind it");
    drain_all();
    o = u_scoreboard.oldest;
    if (rel(u_scoreboard.current, o) == 6) begin
      // a late store of O-1 brings S to O-1
      void'(store(line_of(7, 8'h29, 2), o - 3'd1));
      settle(20);
      drain_all();
    end
    if (rel(u_scoreboard.current, o) != 7) begin
      note("DR-20: S is not O-1 after the drain, case skipped");
      return;
    end
    for (int waited = 0; waited < 50 && !ec_ready; waited++)
      step();
    u_core.push_commit(o[1:0]);
    step();
    serials[0] = store(line_of(1, 8'h29, 0), o);
    serials[1] = store(line_of(2, 8'h29, 1), o + 3'd3);
    step(COMMIT_DELAY + 6);
    expect_true(u_matrix.depth() == 0, "DR-20: a store was not accepted");
    expect_true(u_scoreboard.oldest == o + 3'd1, "DR-20: the commit was not processed");
    expect_true(ec_ready, "DR-20: ec_ready not high again after the commit");
    for (int k = 1; k <= 3; k++)
      commit_epoch(o + 3'(k));
    u_l2.mode = u_l2.L2_READY;
    step(60);
    expect_true(u_l2.drained_serial(serials[0]) && u_l2.drained_serial(serials[1]),
                "DR-20: a store was not drained after the commits");
  endtask

  // DR-22, second form: a store held for an entry credit while commits of its epoch and four more go past must
  // still enter committed and drain.
  task automatic dr22_held_store_overtaken();
    logic [2:0]  e;
    int unsigned stuck;
    int unsigned behind;

    $display("CASE DR-22 held store overtaken by five commits");
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    e = next_epoch();
    for (int i = 0; i < VERSIONS; i++)
      void'(store(line_of(0, 8'h2a, i), e));
    settle(40);
    commit_epoch(e);
    e = e + 3'd1;
    stuck = store(line_of(0, 8'h2a, 100), e);
    behind = store(line_of(1, 8'h2a, 101), e + 3'd3);
    settle(20);
    if (u_matrix.depth() == 0) begin
      for (int k = 0; k < 5; k++)
        commit_epoch(e + 3'(k));
    end else begin
      note("DR-22: the store to the full bank was not accepted, so no store is held while commits go past");
    end
    u_l2.mode = u_l2.L2_READY;
    drain_all();
    expect_true(u_l2.drained_serial(stuck) && u_l2.drained_serial(behind),
                "DR-22: a store held while commits went past was not drained");
  endtask

  // DR-23: a store beyond the window conflicts with a check of any epoch. First the messages model's trace
  // (stores of O and O+3 to one line), then the held store alone.
  task automatic dr23_check_of_store_beyond();
    logic [2:0]  o;
    line_t       line;
    int          replays;

    for (int form = 0; form < 2; form++) begin
      $display("CASE DR-23 check of a line with a store beyond the window, form %0d", form + 1);
      drain_all();
      o = next_epoch();
      line = line_of(3, 8'h2b, form);
      void'(store(form == 0 ? line : line_of(4, 8'h2b, 10 + form), o));
      void'(store(line, o + 3'd3));
      step(4);
      replays = u_matrix.replays;
      expect_check($sformatf("DR-23 form %0d", form + 1), line, o, 1'b1, 1'b0);
      wait_replay("DR-23", replays);
      expect_true(u_matrix.last_replay_epoch == o[1:0], "DR-23: replay of the wrong epoch");
    end
    drain_all();
  endtask

  // DR-25: a check tagged O+1 with nothing buffered, then the matrix unit's store of O to that line three cycles
  // later. The specification answers over the stores accepted so far (integration rule), so 0 and 0.
  task automatic dr25_store_after_check();
    logic [2:0]  o;
    line_t       line;
    int          tag;
    int unsigned serial;

    $display("CASE DR-25 store of an older epoch accepted after a check");
    drain_all();
    o = next_epoch();
    line = line_of(2, 8'h2c, 0);
    for (int waited = 0; waited < 50 && !(sc_ready && st_ready); waited++)
      step();
    tag = u_core.push_check(line, 2'(o + 3'd1));
    step(2);
    serial = store(line, o);
    for (int waited = 0; waited < 40 && !u_core.check_done.exists(tag); waited++)
      step();
    expect_true(u_core.check_done.exists(tag) && !u_core.check_done[tag].conflict && !u_core.check_done[tag].wait_flag,
                "DR-25: a check saw a store accepted after it");
    expect_true(u_matrix.last_accept_cycle >= u_core.check_done[tag].accept_cycle + 2,
                "DR-25: the store was not accepted after the check");
    drain_all();
    expect_true(u_l2.drained_serial(serial), "DR-25: the store was not drained");
  endtask

  // DR-21: while rp_ready is low the matrix unit's old stream sends stores of every code. All of them are
  // discarded, and none reaches L2.
  task automatic dr21_old_stream_after_rp_valid();
    logic [2:0]  o;
    line_t       line;
    int unsigned old_serials[4];
    int unsigned again;
    int          replays;
    int          drained;

    $display("CASE DR-21 old stream while rp_ready is low");
    drain_all();
    o = next_epoch();
    line = line_of(5, 8'h37, 0);
    void'(store(line, o));
    void'(store(line, o));
    step(4);
    replays = u_matrix.replays;
    drained = u_l2.drained;
    u_matrix.replay_delay = 12;
    void'(u_core.push_check(line, o[1:0]));
    for (int waited = 0; waited < 40 && !rp_valid; waited++)
      step();
    expect_true(rp_valid, "DR-21: no rp_valid after the conflict");
    for (int k = 0; k < 4; k++)
      old_serials[k] = store(line_of(k, 8'h37, 1 + k), o + 3'(k));
    wait_replay("DR-21", replays);
    u_matrix.replay_delay = 0;
    again = store(line, o);
    settle(20);
    commit_all();
    u_l2.mode = u_l2.L2_READY;
    step(60);
    for (int k = 0; k < 4; k++)
      expect_true(!u_l2.drained_serial(old_serials[k]), $sformatf("DR-21: old store of code %0d reached L2", k));
    expect_true(u_l2.drained_serial(again) && u_l2.drained == drained + 1,
                "DR-21: L2 did not get exactly the replayed store");
  endtask

  // DR-24: checks of O+1 and then O in consecutive cycles both conflict, and the replay is of O.
  task automatic dr24_two_conflicts();
    logic [2:0]  o;
    line_t       line;
    int          tags[2];
    int          replays;

    $display("CASE DR-24 younger then older conflict in consecutive cycles");
    drain_all();
    o = next_epoch();
    line = line_of(6, 8'h38, 0);
    void'(store(line, o));
    void'(store(line, o + 3'd1));
    settle(20);
    replays = u_matrix.replays;
    u_matrix.replay_delay = 0;
    tags[0] = u_core.push_check(line, 2'(o + 3'd1));
    tags[1] = u_core.push_check(line, o[1:0]);
    wait_replay("DR-24", replays);
    expect_true(u_core.check_done.exists(tags[0]) && u_core.check_done[tags[0]].conflict &&
                u_core.check_done.exists(tags[1]) && u_core.check_done[tags[1]].conflict,
                "DR-24: both checks must conflict");
    expect_true(u_core.check_done.exists(tags[1]) && u_core.check_done[tags[1]].accept_cycle ==
                u_core.check_done[tags[0]].accept_cycle + 1, "DR-24: checks not in consecutive cycles");
    expect_true(u_matrix.last_replay_epoch == o[1:0], "DR-24: replay of the younger epoch");
    drain_all();
  endtask

  // ROLLBACK AND REPLAY
  task automatic wait_replay(input string label, input int replays, input int limit = 300);
    for (int waited = 0; waited < limit && u_matrix.replays == replays; waited++)
      step();
    expect_true(u_matrix.replays > replays, $sformatf("%s: no replay handshake", label));
    step(2);
  endtask

  task automatic test_rollback();
    traffic_t mix;

    rollback_full_bank();
    rollback_full_window();
    dr4_commit_after_conflict();
    commit_in_handshake_cycle();
    dr5_full_bank_and_window();
    dr16_store_in_ingress();
    dr18_old_stream();
    dr21_old_stream_after_rp_valid();
    dr24_two_conflicts();
    for (int variant = 0; variant < 4; variant++)
      held_check_meets_replay(variant[1], variant[0]);
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("CASE stores squashed on arrival at bank %0d", bank);
      arrival_squash(bank);
      $display("CASE rollback with lines of an older epoch in the store queue of bank %0d", bank);
      queue_kept_on_rollback(bank);
    end

    $display("CASE conflicts, rollback and replay in mid-traffic");
    mix = traffic_defaults();
    mix.check_percent = 40;
    mix.risky_percent = 45;
    mix.tile_max = 16;
    mix.pool_size = 24;
    mix.commit_percent = 15;
    mix.replay_delay_max = 40;
    make_pool(mix.pool_size, 8'h3f);
    u_l2.mode = u_l2.L2_RANDOM;
    u_l2.ready_percent = 60;
    run_traffic(mix, 3000);
    traffic_quiesce();
    drain_all();
    expect_true(u_scoreboard.rollbacks_done >= 10, $sformatf("only %0d rollbacks in mid-traffic", u_scoreboard.rollbacks_done));
  endtask

  // Store of line L in cycle s, the first of its epoch (O, or O+1 with O empty), and a check of L tagged O in s+5.
  // The core holds the same check through the rollback, and it is accepted in h+1 beside the replayed store of L
  // (or the store replayed ahead of it). Rollbacks are repeated up to ROUNDS times, so a livelock ends as an error.
  task automatic held_check_meets_replay(input bit younger, input bit second);
    localparam int ROUNDS = 4;
    logic [2:0]  o;
    logic [2:0]  e;
    line_t       line;
    line_t       other;
    string       epoch_name;
    string       order_name;
    string       label;
    int          stored_at;
    int          check_at;
    int          handshake_at;
    int          tag;
    int          replays;
    int          round;

    epoch_name = "O";
    order_name = "first";
    if (younger)
      epoch_name = "O+1";
    if (second)
      order_name = "second";
    label = $sformatf("held check, L of %s replayed %s", epoch_name, order_name);
    $display("CASE check held through its rollback meets the replay, L of epoch %s as the %s replayed store",
             epoch_name, order_name);
    drain_all();
    u_matrix.replay_delay = 0;
    u_matrix.withdraw_on_replay = 1;
    o = next_epoch();
    e = younger ? o + 3'd1 : o;
    line = line_of(2, 8'h39, 4 * younger + 2 * second);
    other = line_of(2, 8'h39, 4 * younger + 2 * second + 1);

    // store in cycle s, check in s+5
    if (second)
      void'(store(other, e));
    void'(store(line, e));
    stored_at = cycle + int'(second);
    step(5 + int'(second));
    tag = u_core.push_check(line, o[1:0]);
    check_at = cycle;
    step();
    expect_true(u_matrix.depth() == 0 && u_matrix.last_accept_cycle == stored_at &&
                u_core.last_check_cycle == check_at, $sformatf("%s: store and check not accepted in s and s+5", label));
    replays = u_matrix.replays;

    // rollback rounds
    for (round = 0; round < ROUNDS; round++) begin
      while (cycle < check_at + CHECK_LATENCY)
        step();
      if (!sc_conflict)
        break;
      if (round > 0)
        fail($sformatf("%s: check accepted in the cycle after handshake %0d gave sc_conflict 1 (rollback %0d)",
                       label, handshake_at, round + 1));

      tag = u_core.push_check(line, o[1:0]);
      for (int waited = 0; waited < 100 && u_matrix.replays == replays; waited++)
        step();
      if (u_matrix.replays == replays) begin
        fail($sformatf("%s: no replay handshake", label));
        break;
      end
      replays = u_matrix.replays;
      handshake_at = u_matrix.last_replay_cycle;
      if (second)
        void'(store(other, e));
      void'(store(line, e));
      step(2 + int'(second));
      expect_true(u_core.last_check_cycle == handshake_at + 1 &&
                  u_matrix.last_accept_cycle == handshake_at + 1 + int'(second),
                  $sformatf("%s: check and replayed store of L not accepted in h+1 and h+%0d (h = %0d)", label,
                            1 + int'(second), handshake_at));
      check_at = u_core.last_check_cycle;
    end
    step();

    if (round == 0)
      fail($sformatf("%s: the check of cycle s+5 gave no conflict", label));
    else if (round == ROUNDS)
      fail($sformatf("%s: livelock, %0d rollbacks in a row", label, ROUNDS));
    else if (round == 1)
      expect_true(u_core.check_done.exists(tag) && !u_core.check_done[tag].conflict &&
                  !u_core.check_done[tag].wait_flag,
                  $sformatf("%s: check accepted in h+1 did not give 0 and 0", label));
    step(20);
    expect_true(u_matrix.replays == replays && !u_scoreboard.rollback_active,
                $sformatf("%s: a further rollback after the check of h+1", label));
    drain_all();
  endtask

  // A conflict in a bank whose 32 entries are taken, with a store of the epoch waiting for a credit.
  task automatic rollback_full_bank();
    logic [2:0]  e;
    int unsigned first[16];
    int unsigned replayed[4];
    int          replays;

    $display("CASE rollback with a full bank");
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    e = next_epoch();
    for (int i = 0; i < 16; i++)
      first[i] = store(line_of(4, 8'h30, i), e);
    for (int i = 16; i < 33; i++)
      void'(store(line_of(4, 8'h30, i), e + 3'd1));
    settle(40);
    replays = u_matrix.replays;
    expect_check("full bank: check of the younger epoch", line_of(4, 8'h30, 20), e + 3'd1, 1'b1, 1'b0);
    wait_replay("full bank", replays);
    expect_true(u_matrix.last_replay_epoch == 2'(e + 3'd1), "full bank: replay of the wrong epoch");
    for (int i = 0; i < 4; i++)
      replayed[i] = store(line_of(4, 8'h30, 16 + i), e + 3'd1);
    step(20);
    expect_probe("full bank: replayed version", 0, line_of(4, 8'h30, 17), 2'd1, e + 3'd2, ST_FORWARD, replayed[1]);
    expect_probe("full bank: squashed line", 1, line_of(4, 8'h30, 30), 2'd1, e + 3'd2, ST_MISS);
    drain_all();
    for (int i = 0; i < 16; i++)
      expect_true(u_l2.drained_serial(first[i]), "full bank: a version of the older epoch was lost");
  endtask

  // A conflict of the oldest epoch with a fourth epoch waiting: everything goes, the waiting store too.
  task automatic rollback_full_window();
    logic [2:0]  e;
    line_t       lines[4];
    int unsigned again;
    int          replays;
    int          drained;

    $display("CASE rollback with a full window");
    drain_all();
    e = next_epoch();
    for (int k = 0; k < 4; k++) begin
      lines[k] = line_of(k + 1, 8'h31, k);
      void'(store(lines[k], e + 3'(k)));
    end
    settle(40);
    replays = u_matrix.replays;
    drained = u_l2.drained;
    expect_check("full window: check of the oldest epoch", lines[0], e, 1'b1, 1'b0);
    wait_replay("full window", replays);
    expect_true(u_matrix.last_replay_epoch == e[1:0], "full window: replay of the wrong epoch");
    again = store(lines[0], e);
    step(20);
    expect_probe("full window: the waiting store was squashed", 0, lines[3], 2'd0, e + 3'd3, ST_MISS);
    expect_probe("full window: the version of O+1 was squashed", 1, lines[1], 2'd1, e + 3'd3, ST_MISS);
    expect_probe("full window: the version of O+2 was squashed", 0, lines[2], 2'd2, e + 3'd3, ST_MISS);
    expect_probe("full window: replayed store", 1, lines[0], 2'd0, e + 3'd1, ST_FORWARD, again);
    drain_all();
    expect_true(u_l2.drained == drained + 1, "full window: L2 got a squashed line");
  endtask

  // DR-4: a commit of the conflicting epoch that follows the conflict is dropped.
  task automatic dr4_commit_after_conflict();
    logic [2:0]  e;
    line_t       line;
    int unsigned first;
    int unsigned again;
    int          replays;
    int          commits;
    int          tag;

    $display("CASE DR-4 conflict followed by commit of the same epoch");
    drain_all();
    e = next_epoch();
    line = line_of(5, 8'h32, 0);
    first = store(line, e);
    settle(30);
    replays = u_matrix.replays;
    u_matrix.replay_delay = 30;
    commits = u_core.commits_accepted;
    tag = u_core.push_check(line, e[1:0]);
    while (u_core.checks.size() > 0)
      step();
    step(2);
    u_core.push_commit(e[1:0]);
    wait_replay("DR-4", replays);
    u_matrix.replay_delay = 0;
    if (u_core.commits_accepted > commits && u_core.last_commit_cycle <= u_matrix.last_replay_cycle)
      expect_true(u_scoreboard.err_rolled, "DR-4: the commit during the rollback was not dropped");
    else
      note("DR-4: the commit was held until the replay handshake");
    expect_true(u_core.check_done.exists(tag) && u_core.check_done[tag].conflict, "DR-4: no conflict");
    while (u_core.commits.size() > 0)
      step();
    step(10);
    again = store(line, e);
    settle(20);
    commit_all();
    step(100);
    expect_true(u_l2.drained_serial(again), "DR-4: the replayed epoch was not committed again");
    expect_true(!u_l2.drained_serial(first), "DR-4: L2 got the rolled-back version");
    drain_all();
  endtask

  // A commit of the rolled-back epoch in the replay handshake cycle is still dropped.
  task automatic commit_in_handshake_cycle();
    logic [2:0]  e;
    line_t       line;
    int unsigned again;
    int          replays;
    int          handshake_at;
    logic [7:0]  data;
    logic [7:0]  status;

    $display("CASE DR-4 commit of the rolled-back epoch in the replay handshake cycle");
    drain_all();
    ring_write(6'h03, 8'h03, data, status);
    expect_register("handshake commit: ERRORS cleared", 6'h03, 8'h00);
    e = next_epoch();
    line = line_of(3, 8'h36, 0);
    void'(store(line, e));
    settle(20);
    replays = u_matrix.replays;
    u_matrix.replay_delay = 1000;
    expect_check("handshake commit: conflict", line, e, 1'b1, 1'b0);
    for (int waited = 0; waited < 100 && !(rp_valid && ec_ready); waited++)
      step();
    if (rp_valid && ec_ready) begin
      handshake_at = cycle;
      u_matrix.replay_delay = 0;
      u_core.push_commit(e[1:0]);
      step(2);
      expect_true(u_matrix.last_replay_cycle == handshake_at && u_core.last_commit_cycle == handshake_at,
                  "handshake commit: replay handshake and commit not in one cycle");
      step(COMMIT_DELAY);
      expect_register("handshake commit: ERR_COMMIT_ROLLED_BACK", 6'h03, 8'h02);
    end else begin
      note("handshake commit: ec_ready stays low while rp_valid waits, so no commit meets the handshake");
      u_matrix.replay_delay = 0;
    end
    wait_replay("handshake commit", replays);
    again = store(line, e);
    settle(20);
    u_l2.mode = u_l2.L2_READY;
    step(60);
    expect_true(!u_l2.drained_serial(again), "handshake commit: the replayed epoch drained before its new commit");
    drain_all();
    expect_true(u_l2.drained_serial(again), "handshake commit: the replayed epoch was not drained after its commit");
  endtask

  // DR-5: a conflict while a bank is full and the window is full.
  task automatic dr5_full_bank_and_window();
    logic [2:0]  e;
    int unsigned keep[10];
    int unsigned replayed[3];
    int          replays;

    $display("CASE DR-5 conflict with a full bank and a full window");
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    e = next_epoch();
    for (int i = 0; i < 10; i++)
      keep[i] = store(line_of(6, 8'h33, i), e);
    for (int i = 10; i < 21; i++)
      void'(store(line_of(6, 8'h33, i), e + 3'd1));
    for (int i = 21; i < 33; i++)
      void'(store(line_of(6, 8'h33, i), e + 3'd2));
    void'(store(line_of(1, 8'h33, 40), e + 3'd3));
    settle(40);
    replays = u_matrix.replays;
    expect_check("DR-5: check of the middle epoch", line_of(6, 8'h33, 12), e + 3'd1, 1'b1, 1'b0);
    wait_replay("DR-5", replays, 200);
    expect_true(u_matrix.last_replay_epoch == 2'(e + 3'd1), "DR-5: replay of the wrong epoch");
    expect_probe("DR-5: a version of the youngest epoch was squashed", 0, line_of(6, 8'h33, 25), 2'd0, e + 3'd3,
                 ST_MISS);
    expect_probe("DR-5: a version of the rolled-back epoch was squashed", 1, line_of(6, 8'h33, 12), 2'd1, e + 3'd3,
                 ST_MISS);
    for (int i = 0; i < 3; i++)
      replayed[i] = store(line_of(6, 8'h33, 10 + i), e + 3'd1);
    u_l2.mode = u_l2.L2_READY;
    drain_all();
    for (int i = 0; i < 10; i++)
      expect_true(u_l2.drained_serial(keep[i]), "DR-5: a version of the oldest epoch was lost");
    for (int i = 0; i < 3; i++)
      expect_true(u_l2.drained_serial(replayed[i]), "DR-5: a replayed version was lost");
  endtask

  // DR-16: a check conflicts with a store that waits in the ingress for an entry credit.
  task automatic dr16_store_in_ingress();
    logic [2:0]  e;
    line_t       held;
    int unsigned held_serial;
    int unsigned serials[32];
    int          replays;

    $display("CASE DR-16 probe and check of a store held in the ingress");
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    e = next_epoch();
    fill_bank(7, 8'h34, e, held, held_serial, serials);
    if (u_matrix.depth() == 0) begin
      expect_probe("DR-16: probe of the held store", 1, held, 2'd2, e + 3'd1, ST_WAIT);
      expect_check("DR-16: check after the held store", held, e + 3'd1, 1'b0, 1'b1);
      replays = u_matrix.replays;
      expect_check("DR-16: check of the held store's epoch", held, e, 1'b1, 1'b0);
      wait_replay("DR-16", replays);
    end
    u_matrix.flush();
    u_l2.mode = u_l2.L2_READY;
    drain_all();
    expect_true(!u_l2.drained_serial(held_serial), "DR-16: the squashed held store reached L2");
  endtask

  // DR-18: the matrix unit keeps sending its old stream while rp_ready is low.
  task automatic dr18_old_stream();
    logic [2:0]  e;
    line_t       a[4];
    line_t       b[6];
    line_t       c[6];
    int unsigned again_a[4];
    int unsigned again_c;
    int          replays;
    int          tag;

    $display("CASE DR-18 old stores before the replay handshake are discarded");
    drain_all();
    e = next_epoch();
    for (int i = 0; i < 4; i++) begin
      a[i] = line_of(i, 8'h35, i);
      void'(store(a[i], e));
    end
    settle(20);
    replays = u_matrix.replays;
    u_matrix.replay_delay = 40;
    u_matrix.withdraw_on_replay = 1;
    tag = u_core.push_check(a[0], e[1:0]);
    while (u_core.checks.size() > 0)
      step();
    for (int i = 0; i < 6; i++) begin
      b[i] = line_of(i + 2, 8'h35, 10 + i);
      void'(store(b[i], e));
    end
    for (int i = 0; i < 6; i++) begin
      c[i] = line_of(i + 1, 8'h35, 20 + i);
      void'(store(c[i], e + 3'd1));
    end
    wait_replay("DR-18", replays);
    u_matrix.replay_delay = 0;
    for (int i = 0; i < 4; i++)
      again_a[i] = store(a[i], e);
    again_c = store(c[0], e + 3'd1);
    settle(30);
    for (int i = 0; i < 6; i++)
      expect_probe($sformatf("DR-18: old store %0d of the rolled-back epoch", i), i % 2, b[i], 2'd0, e + 3'd3,
                   ST_MISS);
    expect_probe("DR-18: replayed store of the next epoch", 0, c[0], 2'd1, e + 3'd3, ST_FORWARD, again_c);
    for (int i = 1; i < 6; i++)
      expect_probe($sformatf("DR-18: old store %0d of the next epoch", i), i % 2, c[i], 2'd1, e + 3'd3, ST_MISS);

    // rolling back the next epoch must leave the replayed oldest epoch in place
    replays = u_matrix.replays;
    expect_check("DR-18: check of the next epoch", c[0], e + 3'd1, 1'b1, 1'b0);
    wait_replay("DR-18 second rollback", replays);
    for (int i = 0; i < 4; i++)
      expect_probe($sformatf("DR-18: replayed line %0d after the second rollback", i), 0, a[i], 2'd2, e + 3'd1,
                   ST_FORWARD, again_a[i]);
    drain_all();
    for (int i = 0; i < 4; i++)
      expect_true(u_l2.drained_serial(again_a[i]), "DR-18: a replayed line of the oldest epoch was lost");
  endtask

  // DRAIN BACK-PRESSURE
  task automatic test_drain();
    traffic_t mix;

    dr8_egress_probes();
    dr14_wait_on_buffered_line();
    drain_order();

    $display("CASE drain back-pressure in mid-traffic");
    mix = traffic_defaults();
    mix.tile_max = 40;
    mix.store_percent = 90;
    mix.commit_percent = 30;
    mix.risky_percent = 5;
    make_pool(64, 8'h4f);
    u_l2.mode = u_l2.L2_RANDOM;
    u_l2.ready_percent = 25;
    run_traffic(mix, 1500);
    u_l2.mode = u_l2.L2_BURSTS;
    u_l2.stall_min = 40;
    u_l2.stall_max = 300;
    run_traffic(mix, 2000);
    traffic_quiesce();
    drain_all();
  endtask

  // DR-8: a line taken from its bank stays visible to probes until L2 accepts it.
  task automatic dr8_egress_probes();
    logic [2:0]  e;
    line_t       lines[12];
    int unsigned serials[12];
    line_t       head;
    int          tags[$];
    int          sent[$];
    int          tag0;
    int          tag1;
    int          taken;

    $display("CASE DR-8 probes to lines held in the egress by dr_ready low");
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    e = next_epoch();
    for (int i = 0; i < 12; i++) begin
      lines[i] = line_of(i % BANKS, 8'h40, i);
      serials[i] = store(lines[i], e);
    end
    settle(20);
    commit_epoch(e);
    step(80);
    expect_true(dr_valid, "DR-8: no line offered to L2");
    head = dr_addr;
    for (int i = 0; i < 12; i++)
      expect_probe($sformatf("DR-8: committed line %0d waiting for L2", i), i % 2, lines[i], 2'(i), e + 3'd1,
                   ST_FORWARD, serials[i]);

    // probes on both sides of the acceptance, four cycles in five to stay below the retry run
    for (int k = 0; k < 40; k++) begin
      if (k % 5 != 4) begin
        u_core.push_slot(1'b1, probe_addr(head, 2'(k)), 2'(e + 3'd1), 1'b0, '0, '0, tag0, tag1);
        tags.push_back(tag0);
      end else begin
        u_core.push_slot(1'b0, '0, '0, 1'b0, '0, '0, tag0, tag1);
      end
    end
    step(14);
    u_l2.mode = u_l2.L2_READY;
    step();
    u_l2.mode = u_l2.L2_STALL;
    step(40);
    taken = u_l2.last_drain_cycle;
    foreach (tags[i]) begin
      if (u_core.answers.exists(tags[i])) begin
        automatic int at = u_core.answers[tags[i]].cycle;
        automatic logic [1:0] status = u_core.answers[tags[i]].status;
        if (at <= taken - 3)
          expect_true(status == ST_FORWARD, $sformatf("DR-8: probe %0d cycles before L2 took the line: %s", taken - at,
                                                      status_name(status)));
        u_core.answers.delete(tags[i]);
      end
    end
    expect_true(u_l2.log_q.size() > 0 && u_l2.log_q[u_l2.log_q.size() - 1].line == head,
                "DR-8: L2 did not take the line offered first");
    expect_probe("DR-8: probe long after L2 took the line", 0, head, 2'd0, e + 3'd1, ST_MISS);
    drain_all();
  endtask

  // DR-14: a check must wait while an older version of its line is still buffered.
  task automatic dr14_wait_on_buffered_line();
    logic [2:0]  e;
    line_t       line;
    int unsigned serial;

    $display("CASE DR-14 sc_wait while an older version is buffered behind dr_ready low");
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    e = next_epoch();
    line = line_of(3, 8'h41, 0);
    serial = store(line, e);
    settle(20);
    commit_epoch(e);
    step(40);
    expect_check("DR-14: check while the committed line waits for L2", line, e + 3'd1, 1'b0, 1'b1);
    expect_probe("DR-14: load while the committed line waits for L2", 0, line, 2'd2, e + 3'd1, ST_FORWARD, serial);
    u_l2.mode = u_l2.L2_READY;
    step(60);
    expect_true(u_l2.drained_serial(serial), "DR-14: line not drained");
    expect_check("DR-14: check after L2 took the line", line, e + 3'd1, 1'b0, 1'b0);
  endtask

  // Versions of one line leave in order, each once.
  task automatic drain_order();
    logic [2:0]  e;
    line_t       line;
    int unsigned serials[6];

    $display("CASE versions of one line drain in order");
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    line = line_of(2, 8'h42, 0);
    for (int k = 0; k < 6; k++) begin
      e = next_epoch();
      serials[k] = store(line, e);
      void'(store(line_of(2, 8'h42, 1 + k), e));
      step(10);
      commit_epoch(e);
    end
    e = next_epoch();
    step(10);
    expect_probe("drain order: youngest committed version", 0, line, 2'd0, u_scoreboard.oldest + 3'd1, ST_FORWARD, serials[5]);
    drain_all();
    for (int k = 0; k < 6; k++)
      expect_true(u_l2.drained_serial(serials[k]), $sformatf("drain order: version %0d lost", k));
  endtask

  // RESETS
  task automatic test_resets();
    traffic_t mix;
    line_t    first_line;
    int unsigned first_serial;
    logic [7:0] data;
    logic [7:0] status;
    logic [1:0] closed_codes[$];

    mix = traffic_defaults();
    mix.risky_percent = 15;
    make_pool(32, 8'h5f);
    u_l2.mode = u_l2.L2_RANDOM;
    u_l2.ready_percent = 50;

    // core reset alone: in mid-traffic, during a rollback, and with L2 stalled
    for (int round = 0; round < 3; round++) begin
      $display("CASE DR-11 and DR-19 core reset %0d", round + 1);
      run_traffic(mix, 400);
      if (round == 1) begin
        logic [2:0] e;
        traffic_quiesce();

        // The traffic may leave a store waiting beyond the window, and no store is accepted behind it.
        commit_all();
        e = next_epoch();
        void'(store(line_of(6, 8'h51, 0), e));
        step(10);
        u_matrix.replay_delay = 500;
        void'(u_core.push_check(line_of(6, 8'h51, 0), e[1:0]));
        for (int waited = 0; waited < 100 && !rp_valid; waited++)
          step();
        expect_true(rp_valid, "no rollback in progress before the reset");
        run_traffic(mix, 20);
      end
      if (round == 2) begin
        u_l2.mode = u_l2.L2_STALL;
        run_traffic(mix, 200);
      end
      first_line = line_of(4, 8'h50, round);

      // A commit sent before the reset may still be processed before the ports close, so the probes sent
      // meanwhile avoid its code.
      closed_codes.delete();
      for (int k = 1; k <= 4 && closed_codes.size() < 2; k++)
        if (!code_held(2'(k)))
          closed_codes.push_back(2'(k));
      expect_true(closed_codes.size() == 2, "no two free probe codes before the core reset");
      fork
        begin
          core_reset(60, round == 1 ? 0.7 : 0.3);
          u_matrix.replay_delay = 0;
          u_l2.mode = u_l2.L2_STALL;

          // the first cycle after the reset: a store, a check, a commit and two probes wait for the ports
          u_matrix.flush();
          u_core.checks.delete();
          u_core.commits.delete();
          u_core.slots.delete();
          first_serial = store(first_line, 3'd0);
          void'(u_core.push_check(line_of(5, 8'h50, round), 2'd1));
          u_core.push_commit(2'd0);
          while (1) begin
            int tag0;
            int tag1;
            u_core.push_slot(1'b1, probe_addr(line_of(0, 8'h50, 10), 2'd0), 2'd1, 1'b1,
                             probe_addr(line_of(7, 8'h50, 11), 2'd0), 2'd1, tag0, tag1);
            if (st_ready || sc_ready || ec_ready)
              break;
            step();
          end
        end
        begin
          // probes to every bank while the ports are closed
          step(2);
          for (int k = 0; k < 40; k++) begin
            int tag0;
            int tag1;
            u_core.push_slot(1'b1, probe_addr(pool_line_in((2 * k) % BANKS), 2'd0), closed_codes[0], 1'b1,
                             probe_addr(pool_line_in((2 * k + 1) % BANKS), 2'd1), closed_codes[1], tag0, tag1);
            step();
          end
        end
        begin
          step(6);
          ring_read(6'h00, data, status);
          expect_true(status == 8'h01, $sformatf("register access during core reset: status %02h, expected 01",
                                                  status));
        end
      join
      step(3);
      expect_true(u_matrix.last_accept_cycle == u_scoreboard.first_st_open, "store not accepted in the first cycle after reset");
      expect_true(u_core.last_check_cycle == u_scoreboard.first_sc_open, "check not accepted in the first cycle after reset");
      expect_true(u_core.last_commit_cycle == u_scoreboard.first_ec_open, "commit not accepted in the first cycle after reset");
      step(40);
      expect_probe("first store after reset", 0, first_line, 2'd0, 3'd1, ST_FORWARD, first_serial);
      u_l2.mode = u_l2.L2_READY;
      step(40);
      expect_true(u_l2.drained_serial(first_serial), "first store after reset was not drained");
      u_l2.mode = u_l2.L2_RANDOM;
    end
    reset_with_offered_lines();
    u_l2.mode = u_l2.L2_RANDOM;
    run_traffic(mix, 300);
    traffic_quiesce();

    // ring reset alone, in mid-traffic; the core keeps running
    for (int round = 0; round < 2; round++) begin
      $display("CASE DR-11 and DR-19 ring reset %0d in mid-traffic", round + 1);
      ring_write(6'h0f, 8'h5c + 8'(round), data, status);
      expect_true(status == 8'h00 && data == 8'h5c + 8'(round), "scratch write before the ring reset");
      fork
        run_traffic(mix, 300);
        begin
          repeat (10) begin
            void'(u_ring.send_frame(8'h11, 8'($urandom), 8'($urandom), 8'($urandom), $urandom_range(0, 2)));
            void'(u_ring.send_frame(RING_NODE_ID, 8'h00, 8'h00, 8'h00, 0));
          end
          repeat (12)
            @(posedge ring_clk);
          ring_reset(10);
          u_ring.slots.delete();
          repeat (3)
            @(posedge ring_clk);
          ring_read(6'h0f, data, status);
          expect_true(status == 8'h00 && data == 8'h5c + 8'(round),
                      $sformatf("first access after the ring reset: %02h status %02h", data, status));
          expect_register("ID after the ring reset", 6'h00, 8'hb7);
        end
      join
      traffic_quiesce();
    end
    drain_all();
  endtask

  // Every bank offers a line and holds the next in its drain registers while L2 takes none, and then the core
  // resets. Those lines are lost with the rest, and the banks drain normally afterwards.
  task automatic reset_with_offered_lines();
    logic [2:0]  e;
    int          drained;
    int unsigned fresh[BANKS];

    $display("CASE DR-11 core reset while every bank offers a line");
    traffic_quiesce();
    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    e = next_epoch();
    for (int i = 0; i < 3 * BANKS; i++)
      void'(store(line_of(i % BANKS, 8'h52, i), e));
    settle(20);
    commit_epoch(e);
    step(100);
    expect_true(dr_valid && u_scoreboard.buffered() >= 2 * BANKS, "offered lines: the banks hold too few lines");
    drained = u_l2.drained;
    core_reset(30);
    wait_open();
    u_l2.mode = u_l2.L2_READY;
    step(100);
    expect_true(u_l2.drained == drained, "offered lines: L2 got a line buffered before the core reset");
    e = next_epoch();
    for (int bank = 0; bank < BANKS; bank++)
      fresh[bank] = store(line_of(bank, 8'h53, bank), e);
    settle(20);
    drain_all();
    for (int bank = 0; bank < BANKS; bank++)
      expect_true(u_l2.drained_serial(fresh[bank]), $sformatf("offered lines: bank %0d did not drain after the reset",
                                                              bank));
    expect_true(u_l2.drained == drained + BANKS, "offered lines: L2 got more lines than were stored after the reset");
  endtask

  // REGISTER RING
  function automatic logic [1:0] open_field();
    automatic int distance = rel(u_scoreboard.current, u_scoreboard.oldest);
    return distance <= 2 ? 2'(distance + 1) : 2'd0;
  endfunction

  // A read of STORES at a nonzero count, with rst_n low for 4 cycles from about offset ns after the ring side's
  // request rose, which is one ring cycle after byte 1 entered. The core has acknowledged the read by then.
  task automatic ring_read_over_core_reset(input int offset);
    localparam logic [7:0] FILL = 8'hc6;    // byte 2 of the request, kept by an error answer
    logic [2:0]  e;
    logic [7:0]  count;
    logic [7:0]  data;
    logic [7:0]  status;
    int          id;
    int          entered;

    $display("CASE ring read of STORES with rst_n falling %0d ns after the request", offset);
    drain_all();
    e = next_epoch();
    for (int i = 0; i < 3; i++)
      void'(store(line_of(i, 8'h63, 4 * offset + i), e));
    if (8'(u_scoreboard.stores_accepted + 3) == 8'h00)
      void'(store(line_of(3, 8'h63, 4 * offset + 3), e));
    drain_all();
    count = 8'(u_scoreboard.stores_accepted);
    expect_true(count != 8'h00, "ring read over a core reset: STORES is 0");
    u_ring.wait_idle();

    // frame, then rst_n from the request's rise plus offset, at 0.3 of a clk cycle
    id = u_ring.send_frame(RING_NODE_ID, 8'h04, FILL, 8'h00, 1);
    entered = 0;
    while (entered < 2) begin
      @(posedge ring_clk);
      entered += int'(ring_in_valid);
    end
    #(4.0 + real'(offset) - 0.8 * period_ns);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (4)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;

    // a whole answer, real or error
    for (int waited = 0; waited < 200 && !u_ring.frames[id].answered && !u_ring.frames[id].lost; waited++)
      @(posedge ring_clk);
    data = u_ring.frames[id].answer_data;
    status = u_ring.frames[id].answer_status;
    if (!u_ring.frames[id].answered)
      fail($sformatf("ring read over a core reset at %0d ns: no answer", offset));
    else if (!((status == 8'h00 && data == count) || (status == 8'h01 && data == FILL)))
      fail($sformatf("ring read over a core reset at %0d ns: data %02h status %02h, expected %02h 00 or %02h 01",
                     offset, data, status, count, FILL));
    wait_open();
    step(4);
  endtask

  task automatic test_ring();
    logic [7:0] data;
    logic [7:0] status;
    logic [7:0] expected;
    logic [2:0] e;
    line_t      line;
    int unsigned serial;
    int         replays;

    $display("CASE ring registers");
    expect_register("ID", 6'h00, 8'hb7);
    expect_register("CONFIG", 6'h01, 8'(VERSIONS));
    expect_register("SCRATCH after reset", 6'h0f, 8'h00);
    ring_write(6'h0f, 8'ha5, data, status);
    expect_true(status == 8'h00 && data == 8'ha5, $sformatf("SCRATCH write answered %02h status %02h", data, status));
    expect_register("SCRATCH", 6'h0f, 8'ha5);
    ring_write(6'h0f, 8'h3c, data, status);
    expect_register("SCRATCH again", 6'h0f, 8'h3c);
    expect_register("ERRORS after reset", 6'h03, 8'h00);
    ring_read(6'h20, data, status);
    expect_true(status == 8'h01, $sformatf("unknown address 20: status %02h", status));
    ring_read(6'h3e, data, status);
    expect_true(status == 8'h01, $sformatf("unknown address 3e: status %02h", status));
    ring_write(6'h00, 8'h12, data, status);
    expect_true(status == 8'h01, $sformatf("write to ID: status %02h", status));
    expect_register("ID after a refused write", 6'h00, 8'hb7);

    // frames for other nodes, and answers, pass unchanged
    for (int i = 0; i < 30; i++)
      void'(u_ring.send_frame(8'($urandom_range(0, 89)), 8'($urandom), 8'($urandom), 8'($urandom),
                              $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 3)));
    void'(u_ring.send_frame(RING_NODE_ID, 8'h40, 8'h77, 8'h00, 0));
    void'(u_ring.send_frame(RING_NODE_ID, 8'hc3, 8'h66, 8'h01, 2));
    u_ring.wait_idle();

    // a frame for this node cut short passes unchanged; one cut after byte 2 still performs its write
    void'(u_ring.send_frame(RING_NODE_ID, 8'h00, 8'h00, 8'h00, 3, 2));
    void'(u_ring.send_frame(RING_NODE_ID, 8'h8f, 8'h96, 8'h00, 3, 3));
    u_ring.wait_idle();
    repeat (4)
      @(posedge ring_clk);
    expect_register("SCRATCH after a write frame cut after its data byte", 6'h0f, 8'h96);

    // a write cut before its data byte starts no access
    void'(u_ring.send_frame(RING_NODE_ID, 8'h8f, 8'h00, 8'h00, 3, 2));
    u_ring.wait_idle();
    repeat (4)
      @(posedge ring_clk);
    expect_register("SCRATCH after a write frame cut before its data byte", 6'h0f, 8'h96);

    // epoch state and counters after some traffic
    e = next_epoch();
    line = line_of(2, 8'h60, 0);
    serial = store(line, e);
    void'(store(line_of(3, 8'h60, 1), e + 3'd1));
    settle(30);
    expect_probe("ring test probe", 0, line, 2'd0, e + 3'd1, ST_FORWARD, serial);
    expect_check("ring test check", line, e + 3'd3, 1'b0, 1'b1);
    commit_epoch(e);
    step(100);
    expected = {1'b0, 1'b0, u_scoreboard.oldest[1:0], u_scoreboard.current[1:0], open_field()};
    expect_register("EPOCH", 6'h02, expected);
    expect_register("STORES", 6'h04, 8'(u_scoreboard.stores_accepted));
    expect_register("DRAINS", 6'h05, 8'(u_scoreboard.drains_accepted));
    expect_register("PROBES", 6'h06, 8'(u_scoreboard.probes_answered));
    expect_register("CHECKS", 6'h07, 8'(u_scoreboard.checks_accepted));
    expect_register("CONFLICTS", 6'h08, 8'(u_scoreboard.conflicts));
    expect_register("RETRIES", 6'h09, 8'(u_scoreboard.retries));

    // a store of a fourth epoch waits beyond the window: open epochs reads 0
    $display("CASE ring EPOCH with a store waiting beyond the window");
    commit_all();
    e = next_epoch();
    for (int k = 0; k < 4; k++)
      void'(store(line_of(k + 1, 8'h62, k), e + 3'(k)));
    settle(30);
    expect_true(u_matrix.depth() == 0 && rel(u_scoreboard.current, u_scoreboard.oldest) == 3,
                "ring test: the fourth epoch's store was not taken");
    expected = {1'b0, 1'b0, u_scoreboard.oldest[1:0], u_scoreboard.current[1:0], open_field()};
    expect_register("EPOCH with a store beyond the window", 6'h02, expected);
    commit_all();
    step(20);
    expected = {1'b0, 1'b0, u_scoreboard.oldest[1:0], u_scoreboard.current[1:0], open_field()};
    expect_register("EPOCH after the window drained", 6'h02, expected);

    // ERR_COMMIT_ORDER, then clearing it
    $display("CASE ring ERRORS after an out-of-order commit");
    commit_epoch(u_scoreboard.oldest + 3'd2);
    step(20);
    expect_register("ERRORS after an out-of-order commit", 6'h03, 8'h01);
    ring_write(6'h03, 8'h00, data, status);
    expect_register("ERRORS after writing 0", 6'h03, 8'h01);
    ring_write(6'h03, 8'h01, data, status);
    expect_true(status == 8'h00 && data == 8'h01, "ERRORS write answer");
    expect_register("ERRORS cleared", 6'h03, 8'h00);

    // ERR_COMMIT_ROLLED_BACK while a rollback waits for rp_ready
    $display("CASE ring EPOCH during a rollback and ERR_COMMIT_ROLLED_BACK");
    commit_all();
    e = next_epoch();
    line = line_of(6, 8'h61, 0);
    void'(store(line, e));
    settle(20);
    replays = u_matrix.replays;
    u_matrix.replay_delay = 400;
    expect_check("ring test conflict", line, e, 1'b1, 1'b0);
    u_core.push_commit(e[1:0]);
    step(40);
    expected = {1'b0, 1'b1, u_scoreboard.oldest[1:0], u_scoreboard.current[1:0], open_field()};
    expect_register("EPOCH during a rollback", 6'h02, expected);
    expect_register("CONFLICTS during a rollback", 6'h08, 8'(u_scoreboard.conflicts));
    u_matrix.replay_delay = 0;
    wait_replay("ring test", replays, 500);
    while (u_core.commits.size() > 0)
      step();
    step(20);
    expect_register("ERRORS after a commit during the rollback", 6'h03, u_scoreboard.err_rolled ? 8'h02 : 8'h00);
    ring_write(6'h03, 8'h02, data, status);
    expect_register("ERRORS cleared again", 6'h03, 8'h00);

    for (int offset = 5; offset <= 9; offset += 2)
      ring_read_over_core_reset(offset);

    // core reset: register accesses fail, then the core half starts from its reset values
    $display("CASE ring during core reset");
    fork
      core_reset(60);
      begin
        step(8);
        ring_read(6'h00, data, status);
        expect_true(status == 8'h01, $sformatf("read during core reset: status %02h", status));
      end
    join
    wait_open();
    step(10);
    expect_register("SCRATCH after core reset", 6'h0f, 8'h00);
    expect_register("STORES after core reset", 6'h04, 8'h00);
    drain_all();
  endtask

  // RANDOM MIX
  task automatic test_random();
    traffic_t mix;
    int mode;

    mix = traffic_defaults();
    mix.tile_max = $urandom_range(4, 48);
    mix.pool_size = $urandom_range(16, 96);
    mix.store_percent = $urandom_range(40, 95);
    mix.probe_percent = $urandom_range(30, 90);
    mix.check_percent = $urandom_range(10, 50);
    mix.risky_percent = $urandom_range(5, 40);
    mix.commit_percent = $urandom_range(5, 40);
    mix.early_commit_percent = $urandom_range(0, 3);
    mix.wrong_commit_percent = $urandom_range(0, 2);
    mix.skip_percent = $urandom_range(0, 10);
    mix.pair_percent = $urandom_range(0, 20);
    mix.run_percent = $urandom_range(0, 4);
    mix.replay_delay_max = $urandom_range(0, 60);
    make_pool(mix.pool_size, 8'h7f);
    for (int phase = 0; phase < 4; phase++) begin
      mode = $urandom_range(0, 3);
      u_l2.mode = mode == 0 ? u_l2.L2_READY : (mode == 1 ? u_l2.L2_RANDOM : u_l2.L2_BURSTS);
      u_l2.ready_percent = $urandom_range(20, 90);
      u_l2.stall_min = 10;
      u_l2.stall_max = $urandom_range(30, 250);
      $display("CASE random phase %0d: L2 mode %0d", phase, u_l2.mode);
      fork
        run_traffic(mix, 1500);
        repeat (40)
          void'(u_ring.send_frame(8'($urandom_range(0, 89)), 8'($urandom), 8'($urandom), 8'($urandom),
                                  $urandom_range(0, 8)));
      join
    end
    traffic_quiesce();
    drain_all();
  endtask

  // EVERY SLOT OF EVERY BANK
  // Probe a line until it forwards, allowing WAIT for up to WRITE_BOUND cycles.
  task automatic probe_until_forward(input string label, input int port, input line_t line, input logic [1:0] chunk,
                                     input logic [2:0] seq, input int unsigned serial);
    logic [1:0] status;
    logic [CHUNK_W-1:0] data;
    int waited;
    waited = 0;
    do begin
      probe_answer(port, line, chunk, seq, status, data);
      if (status == ST_WAIT) begin
        step(10);
        waited += 10 + PROBE_LATENCY;
      end
    end while (status == ST_WAIT && waited < WRITE_BOUND);
    check_answer(label, status, data, ST_FORWARD, serial, chunk);
  endtask

  // One probe every other cycle, so no run of five builds up at a bank.
  task automatic probe_lines(input string label, input line_t lines[$], input logic [2:0] seq,
                             input logic [1:0] expected, input int unsigned serials[$]);
    int tags[$];
    int tag0;
    int tag1;
    foreach (lines[i]) begin
      u_core.push_slot(1'b1, probe_addr(lines[i], 2'(i)), seq[1:0], 1'b0, '0, '0, tag0, tag1);
      u_core.push_slot(1'b0, '0, '0, 1'b0, '0, '0, tag1, tag1);
      tags.push_back(tag0);
    end
    foreach (tags[i]) begin
      logic [1:0] status;
      logic [CHUNK_W-1:0] data;
      wait_answer(tags[i], status, data);
      check_answer($sformatf("%s, line %0d", label, i), status, data, expected,
                   serials.size() > i ? serials[i] : 0, 2'(i));
    end
  endtask

  // Seven checks in consecutive cycles; the first conflict closes sc_ready only after the seventh is accepted.
  task automatic conflict_burst(input string label, input line_t lines[$], input logic [2:0] seq);
    int tags[$];
    int replays;
    replays = u_matrix.replays;
    foreach (lines[i])
      tags.push_back(u_core.push_check(lines[i], seq[1:0]));
    for (int waited = 0; waited < 100 && !u_core.check_done.exists(tags[tags.size() - 1]); waited++)
      step();
    foreach (tags[i])
      expect_true(u_core.check_done.exists(tags[i]) && u_core.check_done[tags[i]].conflict,
                  $sformatf("%s: check %0d did not conflict", label, i));
    wait_replay(label, replays);
  endtask

  task automatic slot_sweep(input int bank);
    logic [2:0]  e;
    line_t       lines[$];
    int unsigned serials[$];
    line_t       burst[$];
    int          tag0;
    int          tag1;

    drain_all();
    u_l2.mode = u_l2.L2_STALL;
    e = next_epoch();

    // 32 stores fill every slot; each is probed while its second half may still be unwritten, then until it
    // forwards, before the next store moves the tail on
    for (int i = 0; i < VERSIONS; i++) begin
      automatic int tags[4];
      lines.push_back(line_of(bank, 8'h14, i));
      for (int waited = 0; waited < 20 && !st_ready; waited++)
        step();
      serials.push_back(store(lines[i], e));
      for (int k = 0; k < 4; k++)
        u_core.push_slot(k >= 2, probe_addr(lines[i], 2'(k == 2 ? i % 2 : 2 + i % 2)), 2'(e + 3'd1), 1'b0, '0, '0,
                         tags[k], tag1);
      step(6);
      probe_until_forward($sformatf("slot sweep bank %0d: store %0d, second half", bank, i), i % 2, lines[i],
                          2'(2 + i % 2), e + 3'd1, serials[i]);
      probe_until_forward($sformatf("slot sweep bank %0d: store %0d, first half", bank, i), 1 - i % 2, lines[i],
                          2'(i % 2), e + 3'd1, serials[i]);
    end

    // conflicts of checks tagged e on seven slots at a time, each rollback squashing all 32 versions, which are
    // of e, e+1 or e+2 by round
    for (int round = 0; round < 5; round++) begin
      burst.delete();
      for (int k = 0; k < 7; k++)
        burst.push_back(lines[(round * 7 + k) % VERSIONS]);
      conflict_burst($sformatf("slot sweep bank %0d round %0d", bank, round), burst, e);
      if (round < 3)
        probe_lines($sformatf("slot sweep bank %0d round %0d: squashed", bank, round), lines, e + 3'd3, ST_MISS,
                    serials);
      if (round < 4) begin
        for (int i = 0; i < VERSIONS; i++)
          serials[i] = store(lines[i], e + 3'((round + 1) % 3));
        settle(10);
      end
    end
  endtask

  // A store to a quiet bank, then a probe of its low half and one of its high half in the next cycle, sent delay
  // cycles after the store. The low half is written first, so the pair never answers WAIT and then FORWARD.
  task automatic halves_pair(input int bank, input line_t line, input logic [2:0] e, input int delay,
                             output logic [1:0] low, output logic [1:0] high);
    int          tags[2];
    int          unused;
    logic [CHUNK_W-1:0] data;

    step(16);
    for (int waited = 0; waited < 20 && !st_ready; waited++)
      step();
    void'(store(line, e));
    for (int k = 0; k < delay; k++)
      u_core.push_slot(1'b0, '0, '0, 1'b0, '0, '0, unused, unused);
    u_core.push_slot(1'b1, probe_addr(line, 2'(delay % 2)), 2'(e + 3'd1), 1'b0, '0, '0, tags[0], unused);
    u_core.push_slot(1'b1, probe_addr(line, 2'(2 + delay % 2)), 2'(e + 3'd1), 1'b0, '0, '0, tags[1], unused);
    for (int waited = 0; waited < 40 && !u_core.answers.exists(tags[1]); waited++)
      step();
    expect_true(u_core.answers.exists(tags[0]) && u_core.answers.exists(tags[1]) &&
                u_core.answers[tags[0]].cycle == u_matrix.last_accept_cycle + delay,
                $sformatf("halves bank %0d: the low half probe did not follow the store by %0d cycles", bank, delay));
    wait_answer(tags[0], low, data);
    wait_answer(tags[1], high, data);
    expect_true(!(low == ST_WAIT && high == ST_FORWARD),
                $sformatf("halves bank %0d: probes %0d and %0d cycles after the store answered %s, then %s",
                          bank, delay, delay + 1, status_name(low), status_name(high)));
  endtask

  // The pair is first sent at growing delays until the low half forwards. At that delay the high half is one
  // write behind, and the pair is then sent once for every slot of the bank.
  task automatic halves_in_order(input int bank);
    logic [2:0]  e;
    logic [1:0]  low;
    logic [1:0]  high;
    int          first_forward;
    int          hits;

    drain_all();
    e = next_epoch();
    first_forward = -1;
    for (int delay = 0; delay < 10 && first_forward < 0; delay++) begin
      halves_pair(bank, line_of(bank, 8'h19, bank * 64 + delay), e, delay, low, high);
      if (low == ST_FORWARD)
        first_forward = delay;
    end
    expect_true(first_forward > 0,
                $sformatf("halves bank %0d: the low half never changed from WAIT to FORWARD within the sweep", bank));
    drain_all();
    if (first_forward > 0) begin
      e = next_epoch();
      hits = 0;
      for (int i = 0; i < VERSIONS; i++) begin
        halves_pair(bank, line_of(bank, 8'h19, bank * 64 + 16 + i), e, first_forward, low, high);
        hits += low == ST_FORWARD ? 1 : 0;
      end
      if (hits < VERSIONS)
        note($sformatf("halves bank %0d: the low half forwarded at delay %0d in only %0d of %0d slots", bank,
                       first_forward, hits, VERSIONS));
      drain_all();
    end
  endtask

  // Each slot of the bank in turn lies at the tail of its table while a store to another bank is on the store
  // bus. The line of this bank with that store's tag was never stored, so its probe misses.
  task automatic sibling_sweep(input int bank);
    logic [2:0]  e;

    drain_all();
    e = next_epoch();
    for (int i = 0; i < VERSIONS; i++) begin
      automatic line_t other = line_of((bank + 1 + i % (BANKS - 1)) % BANKS, 8'h1a, bank * 64 + i);
      for (int waited = 0; waited < 20 && !st_ready; waited++)
        step();
      void'(store(line_of(bank, 8'h1a, bank * 64 + 32 + i), e));
      void'(store(other, e));
      step(12);
      expect_probe($sformatf("sibling sweep bank %0d, store %0d", bank, i), i % 2,
                   line_in_bank(bank, other[LINE_ADDR_W-1:3]), 2'(i), e + 3'd1, ST_MISS);
    end
    drain_all();
  endtask

  // Stores streaming into a bank when a rollback reaches it are squashed on arrival, and every queue credit
  // must come back.
  // A rollback of O+1 reaches a bank whose store queue still holds lines of O, kept waiting by a stream of
  // forwarding probes that take the SRAM port first. The lines of O are kept and drain.
  task automatic queue_kept_on_rollback(input int bank);
    logic [2:0]  e;
    line_t       hot;
    int unsigned hot_serial;
    line_t       other;
    int unsigned kept[6];
    int          tag0;
    int          tag1;
    int          replays;

    for (int round = 0; round < 2; round++) begin
      drain_all();
      e = next_epoch();
      hot = line_of(bank, 8'h18, round * 32 + 20);
      hot_serial = store(hot, e);
      step(4);
      probe_until_forward("queue on rollback: hot line", 0, hot, 2'd0, e + 3'd1, hot_serial);
      for (int k = 0; k < 60; k++)
        u_core.push_slot(k % 5 != 4, probe_addr(hot, 2'(k)), 2'(e + 3'd1), 1'b0, '0, '0, tag0, tag1);
      step(4);
      for (int i = 0; i < 6; i++)
        kept[i] = store(line_of(bank, 8'h18, round * 32 + i), e);
      other = line_of((bank + 1) % BANKS, 8'h18, round * 32 + 10);
      void'(store(other, e + 3'd1));
      wait_stores(60);
      step(2);
      replays = u_matrix.replays;
      void'(u_core.push_check(other, 2'(e + 3'd1)));
      wait_replay($sformatf("queue on rollback bank %0d round %0d", bank, round), replays);
      u_core.slots.delete();
      step(PROBE_LATENCY + 2);
      commit_all();
      step(80);
      for (int i = 0; i < 6; i++)
        expect_true(u_l2.drained_serial(kept[i]), $sformatf("queue on rollback bank %0d: line %0d of O not drained",
                                                            bank, i));
    end
  endtask

  task automatic arrival_squash(input int bank);
    logic [2:0]  e;
    int unsigned serials[8];
    int          accepted;

    drain_all();
    u_l2.mode = u_l2.L2_READY;
    for (int round = 0; round < 12; round++) begin
      int replays;
      e = next_epoch();
      for (int i = 0; i < 24; i++)
        void'(store(line_of(bank, 8'h16, round * 32 + i), e));
      accepted = u_matrix.accepted;
      for (int waited = 0; waited < 40 && u_matrix.accepted < accepted + 3; waited++)
        step();
      step(round % 4);
      replays = u_matrix.replays;
      void'(u_core.push_check(line_of(bank, 8'h16, round * 32), e[1:0]));
      wait_replay($sformatf("arrival squash bank %0d round %0d", bank, round), replays);
      u_matrix.flush();
    end
    e = next_epoch();
    for (int i = 0; i < 8; i++)
      serials[i] = store(line_of(bank, 8'h17, i), e);
    wait_stores(400);
    expect_true(u_matrix.depth() == 0, $sformatf("arrival squash bank %0d: stores not accepted after the rollbacks",
                                                 bank));
    commit_all();
    step(60);
    for (int i = 0; i < 8; i++)
      expect_true(u_l2.drained_serial(serials[i]), $sformatf("arrival squash bank %0d: line %0d not drained", bank, i));
  endtask


  // DRAIN BOUND
  // The stores of each phase go to bound_bank, and a phase ends with every line drained. A round sends kept
  // stores of one epoch, then victims of the next until a check conflicts with one of them. The replayed epoch
  // is kept in the next round, and an epoch is committed once its lines are seen written and no committed line
  // of the bank is left.
  typedef struct {
    line_t       line;
    logic [2:0]  seq;
    bit          kept;
  } bound_store_t;

  typedef struct {
    int          id;                       // scoreboard version
    int          accept_cycle;
    int          last_wait;                // send cycle of the last probe answered WAIT on its second half
  } bound_watch_t;

  int             bound_bank = 5;
  int             bound_next_line = 0;
  bound_store_t   bound_stores[int];       // by serial
  bound_watch_t   bound_watched[$];
  int             bound_late[int];         // cycle from which a version's second half is probed once
  int             bound_accepted = 0;
  int             bound_drains_seen = 0;
  int             bound_last_transfer[BANKS] = '{default: -1};
  int             crowded_from[$];
  int             crowded_to[$];

  // figures
  int             drain_wait_max = 0;
  int             drain_wait_lines = 0;
  int             bank_lines[BANKS] = '{default: 0};
  int             bank_slow_lines[BANKS] = '{default: 0};     // drain_wait above QUIET_DRAIN
  int             bank_urgent_lines[BANKS] = '{default: 0};   // above QUIET_DRAIN + PATIENCE_WAITS
  int             bank_drain_max[BANKS] = '{default: 0};
  int             forward_wait_max = 0;
  int             forward_wait_stores = 0;
  int             rollback_distances[3] = '{0, 0, 0};

  // stream
  logic [2:0]     kept_seq = 3'd0;
  logic [2:0]     victim_seq = 3'd1;
  int             kept_lines = 4;
  int             kept_left = 0;
  int             victim_distance = 2;      // distance from O of the victims' epoch that the conflict waits for
  bit             victims_on = 0;
  bit             conflicts_on = 0;
  bit             probes_on = 0;
  bit             rollback_window = 0;      // from the conflicting check to the replay handshake
  int             conflict_tag = 0;
  int             bound_replays = 0;
  int             bound_rounds = 0;
  int             bound_fill = 22;          // buffered versions above which a round sends victims only
  line_t          victim_line = '0;
  int             victim_cycle = NEVER;
  int             bound_phase = 0;          // a cycle that starts a run of four probes
  int             bound_runs = 0;
  int             forward_period = 2;       // runs per probe of a store not yet seen written, 0 for none
  bit             closing = 0;              // every open epoch is committed once seen written
  int             commit_slot = -1;         // commit O in this cycle of a run of probes
  bit             single_next = 0;          // the next kept epoch has one line
  bit             single_on = 0;
  logic [2:0]     single_seq = 3'd0;

  // LINES AND VERSIONS
  function automatic line_t bound_fresh_line();
    bound_next_line++;
    return line_of(bound_bank, 8'h60, bound_next_line);
  endfunction

  function automatic void bound_store(input line_t line, input logic [2:0] seq, input bit kept);
    bound_store_t item;
    item.line = line;
    item.seq = seq;
    item.kept = kept;
    bound_stores[store(line, seq)] = item;
  endfunction

  // The scoreboard's version of a line stored once, -1 before its acceptance. Some simulators add the key when a
  // missing key of an associative array is read, also inside && or ?:, so every such read below stands behind an
  // if of its own.
  function automatic int bound_version(input line_t line);
    if (!u_scoreboard.line_ids.exists(line))
      return -1;
    if (u_scoreboard.line_ids[line].size() == 0)
      return -1;
    return u_scoreboard.line_ids[line][u_scoreboard.line_ids[line].size() - 1];
  endfunction

  function automatic bit bound_all_written();
    foreach (u_scoreboard.bank_q[bound_bank][i])
      if (u_scoreboard.versions[u_scoreboard.bank_q[bound_bank][i]].written_from[1] == NEVER)
        return 1'b0;
    return 1'b1;
  endfunction

  // Every version of the epoch in the bank is seen written. While the stream runs, the epoch must hold a line
  // and no committed line may be left.
  function automatic bit bound_epoch_ready(input logic [2:0] seq);
    int count;
    count = 0;
    foreach (u_scoreboard.bank_q[bound_bank][i]) begin
      automatic int id = u_scoreboard.bank_q[bound_bank][i];
      if (u_scoreboard.versions[id].commit_cycle != NEVER && !closing)
        return 1'b0;
      if (u_scoreboard.versions[id].seq != seq || u_scoreboard.versions[id].commit_cycle != NEVER)
        continue;
      if (u_scoreboard.versions[id].written_from[1] == NEVER)
        return 1'b0;
      count++;
    end
    return count > 0 || closing;
  endfunction

  // CROWDED BANK
  // Entries in use, counting freed ones until their return is sure. A rollback reaches the bank CHECK_LATENCY + 4
  // cycles after its check, and its frees come back one a cycle behind those owed before.
  function automatic int bound_entries();
    int count;
    int squashed[int];
    count = 0;
    foreach (u_scoreboard.versions[id]) begin
      automatic int check_at = u_scoreboard.versions[id].squash_check;
      if (u_scoreboard.versions[id].bank != bound_bank || check_at == NEVER)
        continue;
      if (squashed.exists(check_at))
        squashed[check_at]++;
      else
        squashed[check_at] = 1;
    end
    foreach (u_scoreboard.versions[id]) begin
      automatic int check_at = u_scoreboard.versions[id].squash_check;
      if (u_scoreboard.versions[id].bank != bound_bank || u_scoreboard.versions[id].reset_cycle != NEVER)
        continue;
      if (u_scoreboard.versions[id].drain_cycle != NEVER && cycle >= u_scoreboard.versions[id].drain_cycle + 16)
        continue;
      if (check_at != NEVER && cycle >= check_at + CHECK_LATENCY + 16 + squashed[check_at])
        continue;
      count++;
    end
    return count;
  endfunction

  function automatic bit bound_crowded(input int from, input int to);
    foreach (crowded_from[i])
      if (crowded_from[i] <= to && crowded_to[i] >= from)
        return 1'b1;
    return 1'b0;
  endfunction

  // FIGURES
  // drain_wait of every line of the bank that L2 takes
  function automatic void bound_drains();
    while (bound_drains_seen < u_l2.log_q.size()) begin
      automatic line_t line = u_l2.log_q[bound_drains_seen].line;
      automatic int at = u_l2.log_q[bound_drains_seen].cycle;
      automatic int unsigned serial = u_l2.log_q[bound_drains_seen].serial;
      automatic int previous = bound_last_transfer[bound_bank];
      automatic int id = -1;
      automatic int commit_at;
      automatic int start;
      bound_drains_seen++;
      if (line_bank(line) != bound_bank) begin
        fail($sformatf("drain bound: L2 took line %h of bank %0d", line, line_bank(line)));
        continue;
      end
      bound_last_transfer[bound_bank] = at;
      if (u_scoreboard.line_ids.exists(line))
        foreach (u_scoreboard.line_ids[line][i])
          if (u_scoreboard.versions[u_scoreboard.line_ids[line][i]].serial == serial)
            id = u_scoreboard.line_ids[line][i];
      if (id < 0)
        continue;
      commit_at = u_scoreboard.versions[id].commit_cycle;
      if (commit_at == NEVER)
        continue;
      start = commit_at > previous ? commit_at : previous;
      if (u_scoreboard.fall_cycle >= start && u_scoreboard.fall_cycle <= at)
        continue;

      // The figure holds for a line written when its commit reaches the bank at edge a+10.
      if (u_scoreboard.versions[id].written_from[1] > commit_at + 6) begin
        fail($sformatf("drain bound: line %h (serial %0d) committed in cycle %0d before it was seen written", line,
                       serial, commit_at));
        continue;
      end
      drain_wait_lines++;
      bank_lines[bound_bank]++;
      if (at - start > QUIET_DRAIN)
        bank_slow_lines[bound_bank]++;
      if (at - start > QUIET_DRAIN + PATIENCE_WAITS)
        bank_urgent_lines[bound_bank]++;
      if (at - start > bank_drain_max[bound_bank])
        bank_drain_max[bound_bank] = at - start;
      if (at - start > drain_wait_max)
        drain_wait_max = at - start;
      if (at - start > DRAIN_WAIT_BOUND)
        fail($sformatf("drain_wait of line %h (serial %0d) is %0d cycles, bound %0d (commit in cycle %0d, previous line in cycle %0d)",
                       line, serial, at - start, DRAIN_WAIT_BOUND, commit_at, previous));
    end
  endfunction

  // forward_wait of a kept store, once its second half is seen written or it is gone
  function automatic void bound_forward_done(input bound_watch_t watch);
    automatic int fall = u_scoreboard.fall_cycle;
    if (watch.last_wait < 0 || bound_crowded(watch.accept_cycle, watch.last_wait) ||
        (fall >= watch.accept_cycle && fall <= watch.last_wait + PROBE_LATENCY))
      return;
    forward_wait_stores++;
    if (watch.last_wait - watch.accept_cycle > forward_wait_max)
      forward_wait_max = watch.last_wait - watch.accept_cycle;
    if (watch.last_wait - watch.accept_cycle > FORWARD_WAIT_BOUND)
      fail($sformatf("forward_wait of the store accepted in cycle %0d is %0d cycles, bound %0d", watch.accept_cycle,
                     watch.last_wait - watch.accept_cycle, FORWARD_WAIT_BOUND));
  endfunction

  function automatic void bound_measure();
    int entries;

    bound_drains();
    for (int i = bound_watched.size() - 1; i >= 0; i--) begin
      automatic int id = bound_watched[i].id;
      automatic bit done = !u_scoreboard.versions.exists(id);
      if (!done) begin
        if (u_scoreboard.versions[id].waited_until[1] > bound_watched[i].last_wait)
          bound_watched[i].last_wait = u_scoreboard.versions[id].waited_until[1];
        done = u_scoreboard.versions[id].written_from[1] != NEVER || u_scoreboard.versions[id].reset_cycle != NEVER;
      end
      if (done) begin
        bound_forward_done(bound_watched[i]);
        bound_watched.delete(i);
      end
    end

    entries = bound_entries();
    if (entries >= VERSIONS - CROWD_MARGIN) begin
      if (crowded_to.size() > 0 && crowded_to[crowded_to.size() - 1] == cycle - 1) begin
        crowded_to[crowded_to.size() - 1] = cycle;
      end else begin
        crowded_from.push_back(cycle);
        crowded_to.push_back(cycle);
      end
    end
  endfunction

  // A kept store is watched and the first victim of a round is remembered, once the scoreboard holds them.
  function automatic void bound_accept();
    bound_store_t item;
    int id;
    if (u_matrix.accepted == bound_accepted)
      return;
    bound_accepted = u_matrix.accepted;
    if (!bound_stores.exists(u_matrix.last_accept_serial))
      return;
    item = bound_stores[u_matrix.last_accept_serial];
    id = bound_version(item.line);
    if (id < 0)
      return;
    if (u_scoreboard.versions[id].serial != u_matrix.last_accept_serial)
      return;
    if (item.kept) begin
      bound_watch_t watch;
      watch.id = id;
      watch.accept_cycle = u_matrix.last_accept_cycle;
      watch.last_wait = -1;
      bound_watched.push_back(watch);
    end else if (victim_cycle == NEVER && item.seq == victim_seq) begin
      victim_line = item.line;
      victim_cycle = u_matrix.last_accept_cycle;
    end
  endfunction

  // PROBES
  // The highest tag that finds the version older. While a rollback of the victims' epoch may be in progress the
  // tag stays below it, because a probe of that epoch or younger is retried and reads nothing.
  function automatic bit bound_tag(input int id, output logic [2:0] tag);
    logic [2:0] o;
    o = u_scoreboard.oldest;
    for (int distance = 3; distance >= 0; distance--) begin
      tag = o + 3'(distance);
      if (code_held(tag[1:0]) || (rollback_window && distance >= rel(victim_seq, o)))
        continue;
      if (u_scoreboard.older_than(u_scoreboard.versions[id], cycle, tag, o))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Four probes to the bank, then a cycle without. Most read a line seen written, so they take the SRAM port
  // first. Every forward_period runs one asks for the second half of the oldest store not yet seen written.
  function automatic void bound_probe();
    int slot;
    int target;
    logic [2:0] tag;
    int tag0;
    int tag1;

    slot = ((cycle - bound_phase) % 5 + 5) % 5;
    if (slot == 0)
      bound_runs++;
    if (!probes_on || slot == 4)
      return;
    target = -1;

    // late probes first
    foreach (bound_late[id])
      if (target < 0 && bound_late[id] <= cycle)
        if (u_scoreboard.versions.exists(id))
          if (bound_tag(id, tag))
            target = id;
    if (target >= 0)
      bound_late.delete(target);

    // stores still waiting
    if (target < 0 && slot == 0 && forward_period > 0 && bound_runs % forward_period == 0) begin
      foreach (bound_watched[i])
        if (target < 0)
          if (u_scoreboard.versions.exists(bound_watched[i].id))
            if (bound_tag(bound_watched[i].id, tag))
              target = bound_watched[i].id;
      foreach (u_scoreboard.bank_q[bound_bank][i]) begin
        automatic int id = u_scoreboard.bank_q[bound_bank][i];
        if (target < 0 && u_scoreboard.versions[id].written_from[1] == NEVER)
          if (bound_tag(id, tag))
            target = id;
      end
    end

    // the youngest written line, which drains last
    for (int i = u_scoreboard.bank_q[bound_bank].size() - 1; i >= 0 && target < 0; i--) begin
      automatic int id = u_scoreboard.bank_q[bound_bank][i];
      if (u_scoreboard.versions[id].written_from[1] < cycle)
        if (bound_tag(id, tag))
          target = id;
    end

    if (target >= 0)
      u_core.push_slot(1'b1, probe_addr(u_scoreboard.versions[target].line, 2'(2 + slot % 2)), tag[1:0], 1'b0, '0, '0,
                       tag0, tag1);
  endfunction

  // STREAM
  // Most conflicts roll back O+2. Every fourth round waits for the commits that make it O+1, every tenth for O.
  function automatic int bound_distance(input int round);
    return round % 10 == 9 ? 0 : (round % 4 == 3 ? 1 : 2);
  endfunction

  function automatic void bound_start();
    kept_seq = next_epoch();
    victim_seq = kept_seq + 3'd1;
    kept_left = kept_lines;
    victim_distance = bound_distance(bound_rounds);
    bound_replays = u_matrix.replays;
    rollback_window = 0;
    conflict_tag = 0;
    victim_cycle = NEVER;
    forward_period = 2;
    probes_on = 1;
    victims_on = 1;
    conflicts_on = 1;
  endfunction

  // One cycle: replay, commit, matrix unit, conflict and probes.
  function automatic void bound_cycle();
    logic [2:0] o;

    bound_measure();

    // replay handshake: the rolled-back epoch comes back kept, unless the bank is full enough
    if (u_matrix.replays != bound_replays) begin
      bound_replays = u_matrix.replays;
      bound_rounds++;
      rollback_window = 0;
      conflict_tag = 0;
      victim_cycle = NEVER;
      if (victims_on && (u_scoreboard.bank_q[bound_bank].size() <= bound_fill || single_next)) begin
        kept_seq = victim_seq;
        victim_seq = victim_seq + 3'd1;
        kept_left = single_next ? 1 : kept_lines;
        victim_distance = bound_distance(bound_rounds);
        if (single_next) begin
          single_on = 1;
          single_seq = kept_seq;
          single_next = 0;
        end
      end
    end
    if (conflict_tag != 0 && u_core.check_done.exists(conflict_tag))
      if (!u_core.check_done[conflict_tag].conflict) begin
        rollback_window = 0;
        conflict_tag = 0;
        victim_cycle = NEVER;
      end
    bound_accept();
    o = u_scoreboard.oldest;

    // commit: the victims' epoch never, the single-line epoch in the first cycle of a run of probes, a commit
    // asked for in its own cycle of the run, and every open epoch once the stream closes
    if (!u_scoreboard.commit_pending && !u_scoreboard.settling && u_core.commits.size() == 0) begin
      if (commit_slot >= 0) begin
        if (((cycle - bound_phase) % 5 + 5) % 5 == commit_slot) begin
          u_core.push_commit(o[1:0]);
          commit_slot = -1;
        end
      end else if (closing) begin
        if (u_scoreboard.open_epochs() > 0 && bound_epoch_ready(o))
          u_core.push_commit(o[1:0]);
      end else if (victims_on && o != victim_seq && bound_epoch_ready(o) &&
                   (single_on && o == single_seq ? (cycle - bound_phase) % 5 == 0 :
                                                   rel(victim_seq, o) > victim_distance)) begin
        u_core.push_commit(o[1:0]);
      end
    end

    // stores: kept ones first, then victims as fast as the credits take them
    if (u_matrix.depth() < 2) begin
      if (kept_left > 0) begin
        bound_store(bound_fresh_line(), kept_seq, 1'b1);
        kept_left--;
      end else if (victims_on && rel(victim_seq, o) <= 2) begin
        bound_store(bound_fresh_line(), victim_seq, 1'b0);
      end
    end

    // conflict, from the second cycle after the first victim; a round waits up to 250 cycles for its distance
    if (conflicts_on && conflict_tag == 0 && !rollback_window && victim_cycle != NEVER && cycle >= victim_cycle + 2 &&
        (rel(victim_seq, o) <= victim_distance || cycle >= victim_cycle + 250) && u_core.checks.size() == 0 &&
        !u_scoreboard.rollback_active && !code_held(victim_seq[1:0])) begin
      conflict_tag = u_core.push_check(victim_line, victim_seq[1:0]);
      rollback_window = 1;
      rollback_distances[rel(victim_seq, o)]++;
    end

    bound_probe();
  endfunction

  task automatic bound_run(input int cycles);
    repeat (cycles) begin
      step();
      bound_cycle();
    end
  endtask

  task automatic bound_stream(input int rounds, input int limit = 600);
    int last;
    int target;
    target = bound_rounds + rounds;
    last = cycle;
    while (bound_rounds < target && cycle - last < limit) begin
      automatic int previous = bound_rounds;
      bound_run(1);
      if (bound_rounds != previous)
        last = cycle;
    end
    expect_true(bound_rounds == target, $sformatf("drain bound: no replay handshake in %0d cycles", limit));
  endtask

  // Stop the victims and let the last rollback finish. The lines left are committed once seen written.
  task automatic bound_stop();
    int start;
    victims_on = 0;
    conflicts_on = 0;
    single_on = 0;
    kept_left = 0;
    forward_period = 2;
    u_matrix.flush();
    start = cycle;
    while ((rollback_window || u_core.checks.size() > 0 || u_matrix.depth() > 0) && cycle - start < 600)
      bound_run(1);
    closing = 1;
    start = cycle;
    while ((u_scoreboard.buffered() > 0 || u_scoreboard.open_epochs() > 0 || u_scoreboard.commit_pending) &&
           cycle - start < 1500)
      bound_run(1);
    expect_true(u_scoreboard.buffered() == 0, "drain bound: lines still buffered after the stream");
    closing = 0;
    probes_on = 0;
    bound_run(PROBE_LATENCY + 2);
  endtask

  // BACKLOG
  // Committed lines of one epoch fill the bank and stores follow the commit, while probes keep four SRAM reads
  // in five cycles. A line of the next epoch stays behind the committed ones for the probes to read. Each store
  // is probed only once, FORWARD_WAIT_BOUND + 2 cycles after its acceptance, because probes answered WAIT would
  // leave the port free for the drain.
  task automatic bound_backlog(input int lines, input int stores);
    logic [2:0]  e;
    int          commits;
    int          start;
    line_t       followers[$];

    e = next_epoch();
    for (int i = 0; i < lines; i++)
      bound_store(bound_fresh_line(), e, 1'b0);
    bound_store(bound_fresh_line(), e + 3'd1, 1'b0);
    forward_period = 1;
    probes_on = 1;
    start = cycle;
    while ((u_matrix.depth() > 0 || !bound_all_written()) && cycle - start < 800)
      bound_run(1);
    expect_true(bound_all_written(), "backlog: lines not seen written");

    // commit, then the stores
    commits = u_core.commits_accepted;
    forward_period = 0;
    commit_slot = 0;
    while (u_core.commits_accepted == commits && cycle - start < 1000)
      bound_run(1);
    bound_run(4);
    for (int i = 0; i < stores; i++) begin
      followers.push_back(bound_fresh_line());
      bound_store(followers[i], e + 3'd1, 1'b1);
    end

    start = cycle;
    while ((followers.size() > 0 || bound_late.size() > 0 || u_scoreboard.buffered() > stores + 1) &&
           cycle - start < 1200) begin
      bound_run(1);
      for (int i = followers.size() - 1; i >= 0; i--) begin
        automatic int id = bound_version(followers[i]);
        if (id >= 0) begin
          bound_late[id] = u_scoreboard.versions[id].accept_cycle + FORWARD_WAIT_BOUND + 2;
          followers.delete(i);
        end
      end
    end
    expect_true(bound_late.size() == 0 && u_scoreboard.buffered() == stores + 1,
                "backlog: committed lines still buffered or stores not probed");
  endtask

  // CORE RESET
  // The stream runs until a single-line epoch is committed in cycle a with no other committed line in the bank.
  // The line waits for queued writes from cycle a+11, and from cycle a+19 its reads outrank them; probes sent
  // up to the close hold it back a little longer. Nothing follows it into the fill register, so its count stands
  // at DRAIN_PATIENCE while the core reset, with rst_n falling in cycle a+16, reaches the bank.
  task automatic bound_reset();
    int          commit_at;
    int          start;
    int          first_id;
    int          last_id;
    line_t       first_line;
    line_t       queued[$];
    logic [7:0]  data;
    logic [7:0]  status;

    bound_start();
    bound_stream(6);
    single_next = 1;
    bound_stream(1);
    start = cycle;
    commit_at = NEVER;
    while (commit_at == NEVER && cycle - start < 800) begin
      bound_run(1);
      if (single_on && u_scoreboard.commit_pending && u_scoreboard.commit_seq == single_seq)
        commit_at = u_scoreboard.commit_cycle;
    end
    expect_true(commit_at != NEVER, "reset: the single-line epoch was not committed");
    conflicts_on = 0;
    while (commit_at != NEVER && cycle < commit_at + 15)
      bound_run(1);

    fork
      begin
        core_reset(20, 0.3);
        u_matrix.flush();
        u_core.checks.delete();
        u_core.commits.delete();
        u_core.slots.delete();
        victims_on = 0;
        conflicts_on = 0;
        single_on = 0;
        probes_on = 0;
        kept_left = 0;
        bound_late.delete();
        bound_last_transfer = '{default: -1};

        // the first cycle after the reset: a store, a check, a commit of the empty epoch 0 and two probes
        first_line = bound_fresh_line();
        bound_store(first_line, 3'd1, 1'b1);
        void'(u_core.push_check(line_of((bound_bank + 3) % BANKS, 8'h61, 0), 2'd2));
        u_core.push_commit(2'd0);
        while (1) begin
          int tag0;
          int tag1;
          u_core.push_slot(1'b1, probe_addr(first_line, 2'd3), 2'd2, 1'b1,
                           probe_addr(line_of((bound_bank + 1) % BANKS, 8'h61, 1), 2'd0), 2'd2, tag0, tag1);
          if (st_ready || sc_ready || ec_ready)
            break;
          step();
        end
      end
      begin
        // probes go on up to the close, then ask for lines never stored
        for (int k = 0; k < 16; k++) begin
          int tag0;
          int tag1;
          step();
          if (k < 4)
            bound_probe();
          else if (k % 5 != 4)
            u_core.push_slot(1'b1, probe_addr(line_of(bound_bank, 8'h61, 2 + k), 2'd1), 2'd1, 1'b0, '0, '0, tag0,
                             tag1);
        end
      end
      begin
        step(6);
        ring_read(6'h00, data, status);
        expect_true(status == 8'h01, $sformatf("reset: register access during core reset: status %02h, expected 01",
                                                status));
      end
    join
    step(3);
    first_id = bound_version(first_line);
    if (first_id < 0)
      fail("reset: store not accepted after the reset");
    else
      expect_true(u_scoreboard.versions[first_id].accept_cycle == u_scoreboard.first_st_open,
                  "reset: store not accepted in the first cycle after the reset");
    expect_true(u_core.last_check_cycle == u_scoreboard.first_sc_open,
                "reset: check not accepted in the first cycle after the reset");
    expect_true(u_core.last_commit_cycle == u_scoreboard.first_ec_open,
                "reset: commit not accepted in the first cycle after the reset");

    // The first line to drain after the reset starts from a count of 0. Committed in cycle a with writes queued
    // from cycle a+11 to a+18, it reads no earlier than a+19 and a+20, so it reaches L2 no earlier than
    // QUIET_DRAIN + PATIENCE_WAITS cycles after its commit. Port cycle a+11 has no probe read, where a count
    // left standing would read at once.
    probes_on = 1;
    start = cycle;
    while (!bound_all_written() && cycle - start < 200)
      bound_run(1);
    for (int i = 0; i < 6; i++) begin
      queued.push_back(bound_fresh_line());
      bound_store(queued[i], 3'd2, 1'b1);
    end
    while ((u_matrix.depth() > 0 || u_scoreboard.settling || u_scoreboard.commit_pending) && cycle - start < 300)
      bound_run(1);
    bound_run(8);
    commit_slot = 1;
    while (commit_slot >= 0 && cycle - start < 320)
      bound_run(1);
    commit_at = cycle;
    bound_run(1);
    expect_true(u_core.last_commit_cycle == commit_at, "reset: commit of the first line not accepted at once");

    // a WAIT for the last queued line from cycle a+16 puts its last write in cycle a+18 or later
    last_id = bound_version(queued[queued.size() - 1]);
    if (first_id >= 0 && last_id >= 0) begin
      bound_late[last_id] = commit_at + 16;
      start = cycle;
      while (u_scoreboard.versions[first_id].drain_cycle == NEVER && cycle - start < 200)
        bound_run(1);
      expect_true(u_scoreboard.versions[last_id].waited_until[1] >= commit_at + 16,
                  "reset: the queued writes ended before the first line had waited for them");
      expect_true(u_scoreboard.versions[first_id].drain_cycle >= commit_at + QUIET_DRAIN + PATIENCE_WAITS,
                  $sformatf("reset: the first line after the reset reached L2 %0d cycles after its commit, before %0d waits for queued writes",
                            u_scoreboard.versions[first_id].drain_cycle - commit_at, PATIENCE_WAITS));
    end
    bound_stop();
  endtask

  // DR-26: conflicts into one bank at a time while its committed lines wait, probes at the retry-run limit and
  // stores as fast as the credits take them, with L2 always ready. Every bank has a wait count of its own, so the
  // stream and the backlog visit each bank in turn.
  task automatic test_drain_bound();
    u_l2.mode = u_l2.L2_READY;
    drain_all();
    bound_drains_seen = u_l2.log_q.size();
    bound_accepted = u_matrix.accepted;
    u_matrix.replay_delay = 0;
    bound_phase = cycle + 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      bound_bank = bank;
      $display("CASE DR-26 conflict stream into bank %0d", bound_bank);
      bound_start();
      bound_stream(7);
      bound_stop();

      $display("CASE DR-26 committed lines fill bank %0d and stores follow", bound_bank);
      bound_backlog(16, 6);
      bound_stop();
    end

    bound_bank = 5;
    $display("CASE DR-26 core reset while a line's reads outrank line writes");
    bound_reset();

    $display("SUMMARY drain bound lines %0d stores %0d rollbacks of O %0d of O+1 %0d of O+2 %0d", drain_wait_lines,
             forward_wait_stores, rollback_distances[0], rollback_distances[1], rollback_distances[2]);
    for (int bank = 0; bank < BANKS; bank++)
      $display("SUMMARY drain bound bank %0d lines %0d above %0d cycles %0d above %0d cycles %0d longest %0d", bank,
               bank_lines[bank], QUIET_DRAIN, bank_slow_lines[bank], QUIET_DRAIN + PATIENCE_WAITS,
               bank_urgent_lines[bank], bank_drain_max[bank]);
    $display("FIGURE drain_wait %0d", drain_wait_max);
    $display("FIGURE forward_wait %0d", forward_wait_max);
    expect_true(drain_wait_lines >= 150 && forward_wait_stores >= 30,
                $sformatf("drain bound: only %0d lines and %0d stores measured", drain_wait_lines, forward_wait_stores));
    expect_true(rollback_distances[0] > 0 && rollback_distances[1] > 0 && rollback_distances[2] > 0,
                $sformatf("drain bound: rollbacks of O, O+1 and O+2: %0d, %0d and %0d", rollback_distances[0],
                          rollback_distances[1], rollback_distances[2]));

    // A line measured above QUIET_DRAIN + PATIENCE_WAITS cycles lost the port in more than DRAIN_PATIENCE cycles,
    // so its count reached DRAIN_PATIENCE. Every bank must show one.
    for (int bank = 0; bank < BANKS; bank++)
      expect_true(bank_urgent_lines[bank] > 0, $sformatf("drain bound: no line of bank %0d waited above %0d cycles",
                                                         bank, QUIET_DRAIN + PATIENCE_WAITS));
  endtask
