  // RESETS
  task automatic wait_open(input int limit = 400);
    int waited;
    waited = 0;
    while (!(st_ready && sc_ready) && waited < limit) begin
      step();
      waited++;
    end
    expect_true(st_ready && sc_ready, "ports did not open after the reset");
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_l2.mode = u_l2.L2_READY;
    step(40);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_open();
    step(4);
  endtask

  // Core reset in the middle of a cycle: the handshake outputs must hold until the next rising edge.
  task automatic core_reset(input int hold = 20, input real phase = 0.3);
    logic [4:0] previous;
    @(posedge clk);
    #(period_ns * phase);
    previous = {st_ready, sc_ready, ec_ready, dr_valid, rp_valid};
    rst_n = 1'b0;
    #(period_ns * 0.01);
    expect_true({st_ready, sc_ready, ec_ready, dr_valid, rp_valid} == previous,
                "handshake outputs moved when rst_n fell");

    // The outputs may move at the next rising edge for other reasons, so they are watched only up to it.
    if (phase < 0.5) begin
      @(negedge clk);
      expect_true({st_ready, sc_ready, ec_ready, dr_valid, rp_valid} == previous,
                  "handshake outputs moved before the falling edge after rst_n fell");
      #(period_ns * 0.45);
    end else begin
      #(period_ns * (0.94 - phase));
    end
    expect_true({st_ready, sc_ready, ec_ready, dr_valid, rp_valid} == previous,
                "handshake outputs moved before the rising edge after rst_n fell");
    if (phase >= 0.5) begin
      @(negedge clk);
      #(period_ns * 0.45);
    end
    step(hold);
    #(period_ns * phase);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int hold = 10);
    logic [8:0] previous;
    @(posedge ring_clk);
    #(1.1);
    previous = {ring_out_valid, ring_out_data};
    ring_rst_n = 1'b0;
    #(0.05);
    expect_true({ring_out_valid, ring_out_data} == previous, "ring outputs moved when ring_rst_n fell");
    @(negedge ring_clk);
    expect_true({ring_out_valid, ring_out_data} == previous, "ring outputs moved previous the ring clock edge");
    repeat (hold)
      @(posedge ring_clk);
    #(1.1);
    ring_rst_n = 1'b1;
  endtask

  // STORES
  function automatic int unsigned store(input line_t line, input logic [2:0] seq);
    return u_matrix.push(line, seq[1:0]);
  endfunction

  task automatic wait_stores(input int limit = 400);
    int waited;
    waited = 0;
    while (u_matrix.depth() > 0 && waited < limit) begin
      step();
      waited++;
    end
  endtask

  // Let the pending stores go in, or stop once the port has taken none for 30 cycles, then wait a little more.
  task automatic settle(input int extra = 20, input int limit = 1000);
    int idle;
    int accepted;
    idle = 0;
    accepted = u_matrix.accepted;
    for (int waited = 0; waited < limit && u_matrix.depth() > 0 && idle < 30; waited++) begin
      step();
      idle = u_matrix.accepted == accepted ? idle + 1 : 0;
      accepted = u_matrix.accepted;
    end
    step(extra);
  endtask

  // PROBES
  task automatic wait_answer(input int tag, output logic [1:0] status, output logic [CHUNK_W-1:0] data);
    int waited;
    waited = 0;
    while (!u_core.answers.exists(tag) && waited < 64) begin
      step();
      waited++;
    end
    if (u_core.answers.exists(tag)) begin
      status = u_core.answers[tag].status;
      data = u_core.answers[tag].data;
      u_core.answers.delete(tag);
    end else begin
      fail($sformatf("probe %0d got no answer", tag));
      status = ST_RETRY;
      data = '0;
    end
  endtask

  task automatic probe_answer(input int port, input line_t line, input logic [1:0] chunk, input logic [2:0] seq,
                              output logic [1:0] status, output logic [CHUNK_W-1:0] data);
    int tag0;
    int tag1;
    if (port == 0)
      u_core.push_slot(1'b1, probe_addr(line, chunk), seq[1:0], 1'b0, '0, '0, tag0, tag1);
    else
      u_core.push_slot(1'b0, '0, '0, 1'b1, probe_addr(line, chunk), seq[1:0], tag0, tag1);
    wait_answer(port == 0 ? tag0 : tag1, status, data);
  endtask

  function automatic void check_answer(input string label, input logic [1:0] status, input logic [CHUNK_W-1:0] data,
                                       input logic [1:0] expected, input int unsigned serial, input logic [1:0] chunk);
    if (status != expected || (expected == ST_FORWARD && data != chunk_data(serial, chunk)))
      fail($sformatf("%s: answered %s (serial %0d), expected %s%s", label, status_name(status), data[27:0],
                     status_name(expected), expected == ST_FORWARD ? $sformatf(" (serial %0d)", serial) : ""));
  endfunction

  task automatic expect_probe(input string label, input int port, input line_t line, input logic [1:0] chunk,
                              input logic [2:0] seq, input logic [1:0] expected, input int unsigned serial = 0);
    logic [1:0] status;
    logic [CHUNK_W-1:0] data;
    probe_answer(port, line, chunk, seq, status, data);
    check_answer(label, status, data, expected, serial, chunk);
  endtask

  // CHECKS
  task automatic check_result(input line_t line, input logic [2:0] seq, output bit conflict, output bit wait_flag,
                              input int limit = 300);
    int tag;
    int waited;
    tag = u_core.push_check(line, seq[1:0]);
    waited = 0;
    while (!u_core.check_done.exists(tag) && waited < limit) begin
      step();
      waited++;
    end
    if (u_core.check_done.exists(tag)) begin
      conflict = u_core.check_done[tag].conflict;
      wait_flag = u_core.check_done[tag].wait_flag;
    end else begin
      fail($sformatf("check of line %h was not accepted", line));
      conflict = 1'b0;
      wait_flag = 1'b0;
    end
  endtask

  task automatic expect_check(input string label, input line_t line, input logic [2:0] seq, input bit conflict,
                              input bit wait_flag);
    bit seen_conflict;
    bit seen_wait;
    check_result(line, seq, seen_conflict, seen_wait);
    if (seen_conflict != conflict || seen_wait != wait_flag)
      fail($sformatf("%s: sc_conflict %0d sc_wait %0d, expected %0d %0d", label, seen_conflict, seen_wait,
                     conflict, wait_flag));
  endtask

  // COMMITS
  task automatic commit_epoch(input logic [2:0] seq, input int limit = 400);
    int previous;
    int waited;
    previous = u_core.commits_accepted;
    u_core.push_commit(seq[1:0]);
    waited = 0;
    while (u_core.commits_accepted == previous && waited < limit) begin
      step();
      waited++;
    end
    if (u_core.commits_accepted == previous) begin
      fail($sformatf("commit of seq %0d not accepted in %0d cycles", seq, limit));
      u_core.commits.delete();
    end
    step();
    for (waited = 0; waited < 40 && (u_scoreboard.commit_pending || u_scoreboard.settling); waited++)
      step();
  endtask

  // Commit every open epoch, also those that stores open meanwhile.
  task automatic commit_all(input int limit = 3000);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      if (u_scoreboard.rollback_active || u_scoreboard.commit_pending)
        step();
      else if (u_scoreboard.open_epochs() > 0)
        commit_epoch(u_scoreboard.oldest);
      else if (u_matrix.depth() > 0)
        step();
      else
        break;
    end
  endtask

  // Commit everything and let L2 take it all.
  task automatic drain_all(input int limit = 4000);
    int start;
    u_l2.mode = u_l2.L2_READY;
    start = cycle;
    commit_all(limit);
    while (u_scoreboard.buffered() > 0 && cycle - start < limit)
      step();
    if (u_scoreboard.buffered() > 0)
      fail($sformatf("%0d lines still buffered %0d cycles after the last commit", u_scoreboard.buffered(), limit));
    step(30);
    expect_true(!dr_valid, "dr_valid high with nothing buffered");
  endtask

  // RING
  task automatic ring_read(input logic [5:0] address, output logic [7:0] data, output logic [7:0] status);
    u_ring.access(1'b0, address, 8'h00, data, status);
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [7:0] value, output logic [7:0] data,
                            output logic [7:0] status);
    u_ring.access(1'b1, address, value, data, status);
  endtask

  task automatic expect_register(input string label, input logic [5:0] address, input logic [7:0] expected);
    logic [7:0] data;
    logic [7:0] status;
    ring_read(address, data, status);
    if (status != 8'h00 || data != expected)
      fail($sformatf("%s: register %02h read %02h status %02h, expected %02h status 00", label, address, data,
                     status, expected));
  endtask

  // Wait until the buffer is idle, then report what every interface did.
  task automatic finish_run();
    int total;
    step(20);
    total = u_scoreboard.errors + u_ring.errors + test_errors + u_edge_handshake.errors + u_edge_answers.errors +
            u_edge_data.errors + u_edge_ring.errors;
    $display("SUMMARY cycles %0d stores %0d discarded %0d drains %0d forwards %0d waits %0d misses %0d retries %0d",
             cycle, u_matrix.accepted, u_scoreboard.stores_discarded, u_l2.drained, u_scoreboard.forwards, u_scoreboard.waits, u_scoreboard.misses,
             u_scoreboard.retries);
    $display("SUMMARY checks %0d conflicts %0d rollbacks %0d commits %0d dropped %0d out of order %0d ring frames %0d",
             u_core.checks_accepted, u_scoreboard.conflicts, u_scoreboard.rollbacks_done, u_scoreboard.commits_done, u_scoreboard.commits_dropped,
             u_scoreboard.commit_order_errors, u_ring.frames_checked);
    if (test_name != "workload")
      $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    $finish;
  endtask
