--- a/tb/kalix_vwb_tb.sv
+++ b/tb/kalix_vwb_tb.sv
@@ -358,6 +358,7 @@
       "resets":   test_resets();
       "ring":     test_ring();
       "random":   test_random();
+      "drain_bound": test_drain_bound();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -12,7 +12,7 @@
 
 # RUNS, named as the sign-off command names them
 BENCH_RUNS = test=workload test=probes test=epochs test=rollback test=drain test=resets test=ring \
-             test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4
+             test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4 test=drain_bound
 
 VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
--- a/tb/vwb_tb_pkg.sv
+++ b/tb/vwb_tb_pkg.sv
@@ -11,6 +11,12 @@
   localparam int OPEN_BOUND    = 200;      // rst_n release to ports open
   localparam int CROWD_MARGIN  = 6;        // free entries below which a bank counts as crowded
 
+  // DRAIN BOUNDS OF ECO 1
+  localparam int QUIET_DRAIN        = 21;  // commit to L2 for a line with nothing in its way
+  localparam int PATIENCE_WAITS     = 8;   // waits before a line's drain reads go ahead of line writes
+  localparam int DRAIN_WAIT_BOUND   = 37;  // later of its commit and its bank's previous line, to L2
+  localparam int FORWARD_WAIT_BOUND = 178; // store acceptance to the last WAIT on its second half
+
   typedef logic [LINE_ADDR_W-1:0] line_t;
 
   // VISIBILITY OF A VERSION TO AN OPERATION
--- a/tb/vwb_tb_tests.svh
+++ b/tb/vwb_tb_tests.svh
@@ -2010,3 +2010,711 @@
       expect_true(u_l2.drained_serial(serials[i]), $sformatf("arrival squash bank %0d: line %0d not drained", bank, i));
   endtask
 
+
+  // DRAIN BOUND
+  // The stores of each phase go to bound_bank, and a phase ends with every line drained. A round sends kept
+  // stores of one epoch, then victims of the next until a check conflicts with one of them. The replayed epoch
+  // is kept in the next round, and an epoch is committed once its lines are seen written and no committed line
+  // of the bank is left.
+  typedef struct {
+    line_t       line;
+    logic [2:0]  seq;
+    bit          kept;
+  } bound_store_t;
+
+  typedef struct {
+    int          id;                       // scoreboard version
+    int          accept_cycle;
+    int          last_wait;                // send cycle of the last probe answered WAIT on its second half
+  } bound_watch_t;
+
+  int             bound_bank = 5;
+  int             bound_next_line = 0;
+  bound_store_t   bound_stores[int];       // by serial
+  bound_watch_t   bound_watched[$];
+  int             bound_late[int];         // cycle from which a version's second half is probed once
+  int             bound_accepted = 0;
+  int             bound_drains_seen = 0;
+  int             bound_last_transfer[BANKS] = '{default: -1};
+  int             crowded_from[$];
+  int             crowded_to[$];
+
+  // figures
+  int             drain_wait_max = 0;
+  int             drain_wait_lines = 0;
+  int             bank_lines[BANKS] = '{default: 0};
+  int             bank_slow_lines[BANKS] = '{default: 0};     // drain_wait above QUIET_DRAIN
+  int             bank_urgent_lines[BANKS] = '{default: 0};   // above QUIET_DRAIN + PATIENCE_WAITS
+  int             bank_drain_max[BANKS] = '{default: 0};
+  int             forward_wait_max = 0;
+  int             forward_wait_stores = 0;
+  int             rollback_distances[3] = '{0, 0, 0};
+
+  // stream
+  logic [2:0]     kept_seq = 3'd0;
+  logic [2:0]     victim_seq = 3'd1;
+  int             kept_lines = 4;
+  int             kept_left = 0;
+  int             victim_distance = 2;      // distance from O of the victims' epoch that the conflict waits for
+  bit             victims_on = 0;
+  bit             conflicts_on = 0;
+  bit             probes_on = 0;
+  bit             rollback_window = 0;      // from the conflicting check to the replay handshake
+  int             conflict_tag = 0;
+  int             bound_replays = 0;
+  int             bound_rounds = 0;
+  int             bound_fill = 22;          // buffered versions above which a round sends victims only
+  line_t          victim_line = '0;
+  int             victim_cycle = NEVER;
+  int             bound_phase = 0;          // a cycle that starts a run of four probes
+  int             bound_runs = 0;
+  int             forward_period = 2;       // runs per probe of a store not yet seen written, 0 for none
+  bit             closing = 0;              // every open epoch is committed once seen written
+  int             commit_slot = -1;         // commit O in this cycle of a run of probes
+  bit             single_next = 0;          // the next kept epoch has one line
+  bit             single_on = 0;
+  logic [2:0]     single_seq = 3'd0;
+
+  // LINES AND VERSIONS
+  function automatic line_t bound_fresh_line();
+    bound_next_line++;
+    return line_of(bound_bank, 8'h60, bound_next_line);
+  endfunction
+
+  function automatic void bound_store(input line_t line, input logic [2:0] seq, input bit kept);
+    bound_store_t item;
+    item.line = line;
+    item.seq = seq;
+    item.kept = kept;
+    bound_stores[store(line, seq)] = item;
+  endfunction
+
+  // The scoreboard's version of a line stored once, -1 before its acceptance. Some simulators add the key when a
+  // missing key of an associative array is read, also inside && or ?:, so every such read below stands behind an
+  // if of its own.
+  function automatic int bound_version(input line_t line);
+    if (!u_scoreboard.line_ids.exists(line))
+      return -1;
+    if (u_scoreboard.line_ids[line].size() == 0)
+      return -1;
+    return u_scoreboard.line_ids[line][u_scoreboard.line_ids[line].size() - 1];
+  endfunction
+
+  function automatic bit bound_all_written();
+    foreach (u_scoreboard.bank_q[bound_bank][i])
+      if (u_scoreboard.versions[u_scoreboard.bank_q[bound_bank][i]].written_from[1] == NEVER)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Every version of the epoch in the bank is seen written. While the stream runs, the epoch must hold a line
+  // and no committed line may be left.
+  function automatic bit bound_epoch_ready(input logic [2:0] seq);
+    int count;
+    count = 0;
+    foreach (u_scoreboard.bank_q[bound_bank][i]) begin
+      automatic int id = u_scoreboard.bank_q[bound_bank][i];
+      if (u_scoreboard.versions[id].commit_cycle != NEVER && !closing)
+        return 1'b0;
+      if (u_scoreboard.versions[id].seq != seq || u_scoreboard.versions[id].commit_cycle != NEVER)
+        continue;
+      if (u_scoreboard.versions[id].written_from[1] == NEVER)
+        return 1'b0;
+      count++;
+    end
+    return count > 0 || closing;
+  endfunction
+
+  // CROWDED BANK
+  // Entries in use, counting freed ones until their return is sure. A rollback reaches the bank CHECK_LATENCY + 4
+  // cycles after its check, and its frees come back one a cycle behind those owed before.
+  function automatic int bound_entries();
+    int count;
+    int squashed[int];
+    count = 0;
+    foreach (u_scoreboard.versions[id]) begin
+      automatic int check_at = u_scoreboard.versions[id].squash_check;
+      if (u_scoreboard.versions[id].bank != bound_bank || check_at == NEVER)
+        continue;
+      if (squashed.exists(check_at))
+        squashed[check_at]++;
+      else
+        squashed[check_at] = 1;
+    end
+    foreach (u_scoreboard.versions[id]) begin
+      automatic int check_at = u_scoreboard.versions[id].squash_check;
+      if (u_scoreboard.versions[id].bank != bound_bank || u_scoreboard.versions[id].reset_cycle != NEVER)
+        continue;
+      if (u_scoreboard.versions[id].drain_cycle != NEVER && cycle >= u_scoreboard.versions[id].drain_cycle + 16)
+        continue;
+      if (check_at != NEVER && cycle >= check_at + CHECK_LATENCY + 16 + squashed[check_at])
+        continue;
+      count++;
+    end
+    return count;
+  endfunction
+
+  function automatic bit bound_crowded(input int from, input int to);
+    foreach (crowded_from[i])
+      if (crowded_from[i] <= to && crowded_to[i] >= from)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // FIGURES
+  // drain_wait of every line of the bank that L2 takes
+  function automatic void bound_drains();
+    while (bound_drains_seen < u_l2.log_q.size()) begin
+      automatic line_t line = u_l2.log_q[bound_drains_seen].line;
+      automatic int at = u_l2.log_q[bound_drains_seen].cycle;
+      automatic int unsigned serial = u_l2.log_q[bound_drains_seen].serial;
+      automatic int previous = bound_last_transfer[bound_bank];
+      automatic int id = -1;
+      automatic int commit_at;
+      automatic int start;
+      bound_drains_seen++;
+      if (line_bank(line) != bound_bank) begin
+        fail($sformatf("drain bound: L2 took line %h of bank %0d", line, line_bank(line)));
+        continue;
+      end
+      bound_last_transfer[bound_bank] = at;
+      if (u_scoreboard.line_ids.exists(line))
+        foreach (u_scoreboard.line_ids[line][i])
+          if (u_scoreboard.versions[u_scoreboard.line_ids[line][i]].serial == serial)
+            id = u_scoreboard.line_ids[line][i];
+      if (id < 0)
+        continue;
+      commit_at = u_scoreboard.versions[id].commit_cycle;
+      if (commit_at == NEVER)
+        continue;
+      start = commit_at > previous ? commit_at : previous;
+      if (u_scoreboard.fall_cycle >= start && u_scoreboard.fall_cycle <= at)
+        continue;
+
+      // The figure holds for a line written when its commit reaches the bank at edge a+10.
+      if (u_scoreboard.versions[id].written_from[1] > commit_at + 6) begin
+        fail($sformatf("drain bound: line %h (serial %0d) committed in cycle %0d before it was seen written", line,
+                       serial, commit_at));
+        continue;
+      end
+      drain_wait_lines++;
+      bank_lines[bound_bank]++;
+      if (at - start > QUIET_DRAIN)
+        bank_slow_lines[bound_bank]++;
+      if (at - start > QUIET_DRAIN + PATIENCE_WAITS)
+        bank_urgent_lines[bound_bank]++;
+      if (at - start > bank_drain_max[bound_bank])
+        bank_drain_max[bound_bank] = at - start;
+      if (at - start > drain_wait_max)
+        drain_wait_max = at - start;
+      if (at - start > DRAIN_WAIT_BOUND)
+        fail($sformatf("drain_wait of line %h (serial %0d) is %0d cycles, bound %0d (commit in cycle %0d, previous line in cycle %0d)",
+                       line, serial, at - start, DRAIN_WAIT_BOUND, commit_at, previous));
+    end
+  endfunction
+
+  // forward_wait of a kept store, once its second half is seen written or it is gone
+  function automatic void bound_forward_done(input bound_watch_t watch);
+    automatic int fall = u_scoreboard.fall_cycle;
+    if (watch.last_wait < 0 || bound_crowded(watch.accept_cycle, watch.last_wait) ||
+        (fall >= watch.accept_cycle && fall <= watch.last_wait + PROBE_LATENCY))
+      return;
+    forward_wait_stores++;
+    if (watch.last_wait - watch.accept_cycle > forward_wait_max)
+      forward_wait_max = watch.last_wait - watch.accept_cycle;
+    if (watch.last_wait - watch.accept_cycle > FORWARD_WAIT_BOUND)
+      fail($sformatf("forward_wait of the store accepted in cycle %0d is %0d cycles, bound %0d", watch.accept_cycle,
+                     watch.last_wait - watch.accept_cycle, FORWARD_WAIT_BOUND));
+  endfunction
+
+  function automatic void bound_measure();
+    int entries;
+
+    bound_drains();
+    for (int i = bound_watched.size() - 1; i >= 0; i--) begin
+      automatic int id = bound_watched[i].id;
+      automatic bit done = !u_scoreboard.versions.exists(id);
+      if (!done) begin
+        if (u_scoreboard.versions[id].waited_until[1] > bound_watched[i].last_wait)
+          bound_watched[i].last_wait = u_scoreboard.versions[id].waited_until[1];
+        done = u_scoreboard.versions[id].written_from[1] != NEVER || u_scoreboard.versions[id].reset_cycle != NEVER;
+      end
+      if (done) begin
+        bound_forward_done(bound_watched[i]);
+        bound_watched.delete(i);
+      end
+    end
+
+    entries = bound_entries();
+    if (entries >= VERSIONS - CROWD_MARGIN) begin
+      if (crowded_to.size() > 0 && crowded_to[crowded_to.size() - 1] == cycle - 1) begin
+        crowded_to[crowded_to.size() - 1] = cycle;
+      end else begin
+        crowded_from.push_back(cycle);
+        crowded_to.push_back(cycle);
+      end
+    end
+  endfunction
+
+  // A kept store is watched and the first victim of a round is remembered, once the scoreboard holds them.
+  function automatic void bound_accept();
+    bound_store_t item;
+    int id;
+    if (u_matrix.accepted == bound_accepted)
+      return;
+    bound_accepted = u_matrix.accepted;
+    if (!bound_stores.exists(u_matrix.last_accept_serial))
+      return;
+    item = bound_stores[u_matrix.last_accept_serial];
+    id = bound_version(item.line);
+    if (id < 0)
+      return;
+    if (u_scoreboard.versions[id].serial != u_matrix.last_accept_serial)
+      return;
+    if (item.kept) begin
+      bound_watch_t watch;
+      watch.id = id;
+      watch.accept_cycle = u_matrix.last_accept_cycle;
+      watch.last_wait = -1;
+      bound_watched.push_back(watch);
+    end else if (victim_cycle == NEVER && item.seq == victim_seq) begin
+      victim_line = item.line;
+      victim_cycle = u_matrix.last_accept_cycle;
+    end
+  endfunction
+
+  // PROBES
+  // The highest tag that finds the version older. While a rollback of the victims' epoch may be in progress the
+  // tag stays below it, because a probe of that epoch or younger is retried and reads nothing.
+  function automatic bit bound_tag(input int id, output logic [2:0] tag);
+    logic [2:0] o;
+    o = u_scoreboard.oldest;
+    for (int distance = 3; distance >= 0; distance--) begin
+      tag = o + 3'(distance);
+      if (code_held(tag[1:0]) || (rollback_window && distance >= rel(victim_seq, o)))
+        continue;
+      if (u_scoreboard.older_than(u_scoreboard.versions[id], cycle, tag, o))
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Four probes to the bank, then a cycle without. Most read a line seen written, so they take the SRAM port
+  // first. Every forward_period runs one asks for the second half of the oldest store not yet seen written.
+  function automatic void bound_probe();
+    int slot;
+    int target;
+    logic [2:0] tag;
+    int tag0;
+    int tag1;
+
+    slot = ((cycle - bound_phase) % 5 + 5) % 5;
+    if (slot == 0)
+      bound_runs++;
+    if (!probes_on || slot == 4)
+      return;
+    target = -1;
+
+    // late probes first
+    foreach (bound_late[id])
+      if (target < 0 && bound_late[id] <= cycle)
+        if (u_scoreboard.versions.exists(id))
+          if (bound_tag(id, tag))
+            target = id;
+    if (target >= 0)
+      bound_late.delete(target);
+
+    // stores still waiting
+    if (target < 0 && slot == 0 && forward_period > 0 && bound_runs % forward_period == 0) begin
+      foreach (bound_watched[i])
+        if (target < 0)
+          if (u_scoreboard.versions.exists(bound_watched[i].id))
+            if (bound_tag(bound_watched[i].id, tag))
+              target = bound_watched[i].id;
+      foreach (u_scoreboard.bank_q[bound_bank][i]) begin
+        automatic int id = u_scoreboard.bank_q[bound_bank][i];
+        if (target < 0 && u_scoreboard.versions[id].written_from[1] == NEVER)
+          if (bound_tag(id, tag))
+            target = id;
+      end
+    end
+
+    // the youngest written line, which drains last
+    for (int i = u_scoreboard.bank_q[bound_bank].size() - 1; i >= 0 && target < 0; i--) begin
+      automatic int id = u_scoreboard.bank_q[bound_bank][i];
+      if (u_scoreboard.versions[id].written_from[1] < cycle)
+        if (bound_tag(id, tag))
+          target = id;
+    end
+
+    if (target >= 0)
+      u_core.push_slot(1'b1, probe_addr(u_scoreboard.versions[target].line, 2'(2 + slot % 2)), tag[1:0], 1'b0, '0, '0,
+                       tag0, tag1);
+  endfunction
+
+  // STREAM
+  // Most conflicts roll back O+2. Every fourth round waits for the commits that make it O+1, every tenth for O.
+  function automatic int bound_distance(input int round);
+    return round % 10 == 9 ? 0 : (round % 4 == 3 ? 1 : 2);
+  endfunction
+
+  function automatic void bound_start();
+    kept_seq = next_epoch();
+    victim_seq = kept_seq + 3'd1;
+    kept_left = kept_lines;
+    victim_distance = bound_distance(bound_rounds);
+    bound_replays = u_matrix.replays;
+    rollback_window = 0;
+    conflict_tag = 0;
+    victim_cycle = NEVER;
+    forward_period = 2;
+    probes_on = 1;
+    victims_on = 1;
+    conflicts_on = 1;
+  endfunction
+
+  // One cycle: replay, commit, matrix unit, conflict and probes.
+  function automatic void bound_cycle();
+    logic [2:0] o;
+
+    bound_measure();
+
+    // replay handshake: the rolled-back epoch comes back kept, unless the bank is full enough
+    if (u_matrix.replays != bound_replays) begin
+      bound_replays = u_matrix.replays;
+      bound_rounds++;
+      rollback_window = 0;
+      conflict_tag = 0;
+      victim_cycle = NEVER;
+      if (victims_on && (u_scoreboard.bank_q[bound_bank].size() <= bound_fill || single_next)) begin
+        kept_seq = victim_seq;
+        victim_seq = victim_seq + 3'd1;
+        kept_left = single_next ? 1 : kept_lines;
+        victim_distance = bound_distance(bound_rounds);
+        if (single_next) begin
+          single_on = 1;
+          single_seq = kept_seq;
+          single_next = 0;
+        end
+      end
+    end
+    if (conflict_tag != 0 && u_core.check_done.exists(conflict_tag))
+      if (!u_core.check_done[conflict_tag].conflict) begin
+        rollback_window = 0;
+        conflict_tag = 0;
+        victim_cycle = NEVER;
+      end
+    bound_accept();
+    o = u_scoreboard.oldest;
+
+    // commit: the victims' epoch never, the single-line epoch in the first cycle of a run of probes, a commit
+    // asked for in its own cycle of the run, and every open epoch once the stream closes
+    if (!u_scoreboard.commit_pending && !u_scoreboard.settling && u_core.commits.size() == 0) begin
+      if (commit_slot >= 0) begin
+        if (((cycle - bound_phase) % 5 + 5) % 5 == commit_slot) begin
+          u_core.push_commit(o[1:0]);
+          commit_slot = -1;
+        end
+      end else if (closing) begin
+        if (u_scoreboard.open_epochs() > 0 && bound_epoch_ready(o))
+          u_core.push_commit(o[1:0]);
+      end else if (victims_on && o != victim_seq && bound_epoch_ready(o) &&
+                   (single_on && o == single_seq ? (cycle - bound_phase) % 5 == 0 :
+                                                   rel(victim_seq, o) > victim_distance)) begin
+        u_core.push_commit(o[1:0]);
+      end
+    end
+
+    // stores: kept ones first, then victims as fast as the credits take them
+    if (u_matrix.depth() < 2) begin
+      if (kept_left > 0) begin
+        bound_store(bound_fresh_line(), kept_seq, 1'b1);
+        kept_left--;
+      end else if (victims_on && rel(victim_seq, o) <= 2) begin
+        bound_store(bound_fresh_line(), victim_seq, 1'b0);
+      end
+    end
+
+    // conflict, from the second cycle after the first victim; a round waits up to 250 cycles for its distance
+    if (conflicts_on && conflict_tag == 0 && !rollback_window && victim_cycle != NEVER && cycle >= victim_cycle + 2 &&
+        (rel(victim_seq, o) <= victim_distance || cycle >= victim_cycle + 250) && u_core.checks.size() == 0 &&
+        !u_scoreboard.rollback_active && !code_held(victim_seq[1:0])) begin
+      conflict_tag = u_core.push_check(victim_line, victim_seq[1:0]);
+      rollback_window = 1;
+      rollback_distances[rel(victim_seq, o)]++;
+    end
+
+    bound_probe();
+  endfunction
+
+  task automatic bound_run(input int cycles);
+    repeat (cycles) begin
+      step();
+      bound_cycle();
+    end
+  endtask
+
+  task automatic bound_stream(input int rounds, input int limit = 600);
+    int last;
+    int target;
+    target = bound_rounds + rounds;
+    last = cycle;
+    while (bound_rounds < target && cycle - last < limit) begin
+      automatic int previous = bound_rounds;
+      bound_run(1);
+      if (bound_rounds != previous)
+        last = cycle;
+    end
+    expect_true(bound_rounds == target, $sformatf("drain bound: no replay handshake in %0d cycles", limit));
+  endtask
+
+  // Stop the victims and let the last rollback finish. The lines left are committed once seen written.
+  task automatic bound_stop();
+    int start;
+    victims_on = 0;
+    conflicts_on = 0;
+    single_on = 0;
+    kept_left = 0;
+    forward_period = 2;
+    u_matrix.flush();
+    start = cycle;
+    while ((rollback_window || u_core.checks.size() > 0 || u_matrix.depth() > 0) && cycle - start < 600)
+      bound_run(1);
+    closing = 1;
+    start = cycle;
+    while ((u_scoreboard.buffered() > 0 || u_scoreboard.open_epochs() > 0 || u_scoreboard.commit_pending) &&
+           cycle - start < 1500)
+      bound_run(1);
+    expect_true(u_scoreboard.buffered() == 0, "drain bound: lines still buffered after the stream");
+    closing = 0;
+    probes_on = 0;
+    bound_run(PROBE_LATENCY + 2);
+  endtask
+
+  // BACKLOG
+  // Committed lines of one epoch fill the bank and stores follow the commit, while probes keep four SRAM reads
+  // in five cycles. A line of the next epoch stays behind the committed ones for the probes to read. Each store
+  // is probed only once, FORWARD_WAIT_BOUND + 2 cycles after its acceptance, because probes answered WAIT would
+  // leave the port free for the drain.
+  task automatic bound_backlog(input int lines, input int stores);
+    logic [2:0]  e;
+    int          commits;
+    int          start;
+    line_t       followers[$];
+
+    e = next_epoch();
+    for (int i = 0; i < lines; i++)
+      bound_store(bound_fresh_line(), e, 1'b0);
+    bound_store(bound_fresh_line(), e + 3'd1, 1'b0);
+    forward_period = 1;
+    probes_on = 1;
+    start = cycle;
+    while ((u_matrix.depth() > 0 || !bound_all_written()) && cycle - start < 800)
+      bound_run(1);
+    expect_true(bound_all_written(), "backlog: lines not seen written");
+
+    // commit, then the stores
+    commits = u_core.commits_accepted;
+    forward_period = 0;
+    commit_slot = 0;
+    while (u_core.commits_accepted == commits && cycle - start < 1000)
+      bound_run(1);
+    bound_run(4);
+    for (int i = 0; i < stores; i++) begin
+      followers.push_back(bound_fresh_line());
+      bound_store(followers[i], e + 3'd1, 1'b1);
+    end
+
+    start = cycle;
+    while ((followers.size() > 0 || bound_late.size() > 0 || u_scoreboard.buffered() > stores + 1) &&
+           cycle - start < 1200) begin
+      bound_run(1);
+      for (int i = followers.size() - 1; i >= 0; i--) begin
+        automatic int id = bound_version(followers[i]);
+        if (id >= 0) begin
+          bound_late[id] = u_scoreboard.versions[id].accept_cycle + FORWARD_WAIT_BOUND + 2;
+          followers.delete(i);
+        end
+      end
+    end
+    expect_true(bound_late.size() == 0 && u_scoreboard.buffered() == stores + 1,
+                "backlog: committed lines still buffered or stores not probed");
+  endtask
+
+  // CORE RESET
+  // The stream runs until a single-line epoch is committed in cycle a with no other committed line in the bank.
+  // The line waits for queued writes from cycle a+11, and from cycle a+19 its reads outrank them; probes sent
+  // up to the close hold it back a little longer. Nothing follows it into the fill register, so its count stands
+  // at DRAIN_PATIENCE while the core reset, with rst_n falling in cycle a+16, reaches the bank.
+  task automatic bound_reset();
+    int          commit_at;
+    int          start;
+    int          first_id;
+    int          last_id;
+    line_t       first_line;
+    line_t       queued[$];
+    logic [7:0]  data;
+    logic [7:0]  status;
+
+    bound_start();
+    bound_stream(6);
+    single_next = 1;
+    bound_stream(1);
+    start = cycle;
+    commit_at = NEVER;
+    while (commit_at == NEVER && cycle - start < 800) begin
+      bound_run(1);
+      if (single_on && u_scoreboard.commit_pending && u_scoreboard.commit_seq == single_seq)
+        commit_at = u_scoreboard.commit_cycle;
+    end
+    expect_true(commit_at != NEVER, "reset: the single-line epoch was not committed");
+    conflicts_on = 0;
+    while (commit_at != NEVER && cycle < commit_at + 15)
+      bound_run(1);
+
+    fork
+      begin
+        core_reset(20, 0.3);
+        u_matrix.flush();
+        u_core.checks.delete();
+        u_core.commits.delete();
+        u_core.slots.delete();
+        victims_on = 0;
+        conflicts_on = 0;
+        single_on = 0;
+        probes_on = 0;
+        kept_left = 0;
+        bound_late.delete();
+        bound_last_transfer = '{default: -1};
+
+        // the first cycle after the reset: a store, a check, a commit of the empty epoch 0 and two probes
+        first_line = bound_fresh_line();
+        bound_store(first_line, 3'd1, 1'b1);
+        void'(u_core.push_check(line_of((bound_bank + 3) % BANKS, 8'h61, 0), 2'd2));
+        u_core.push_commit(2'd0);
+        while (1) begin
+          int tag0;
+          int tag1;
+          u_core.push_slot(1'b1, probe_addr(first_line, 2'd3), 2'd2, 1'b1,
+                           probe_addr(line_of((bound_bank + 1) % BANKS, 8'h61, 1), 2'd0), 2'd2, tag0, tag1);
+          if (st_ready || sc_ready || ec_ready)
+            break;
+          step();
+        end
+      end
+      begin
+        // probes go on up to the close, then ask for lines never stored
+        for (int k = 0; k < 16; k++) begin
+          int tag0;
+          int tag1;
+          step();
+          if (k < 4)
+            bound_probe();
+          else if (k % 5 != 4)
+            u_core.push_slot(1'b1, probe_addr(line_of(bound_bank, 8'h61, 2 + k), 2'd1), 2'd1, 1'b0, '0, '0, tag0,
+                             tag1);
+        end
+      end
+      begin
+        step(6);
+        ring_read(6'h00, data, status);
+        expect_true(status == 8'h01, $sformatf("reset: register access during core reset: status %02h, expected 01",
+                                                status));
+      end
+    join
+    step(3);
+    first_id = bound_version(first_line);
+    if (first_id < 0)
+      fail("reset: store not accepted after the reset");
+    else
+      expect_true(u_scoreboard.versions[first_id].accept_cycle == u_scoreboard.first_st_open,
+                  "reset: store not accepted in the first cycle after the reset");
+    expect_true(u_core.last_check_cycle == u_scoreboard.first_sc_open,
+                "reset: check not accepted in the first cycle after the reset");
+    expect_true(u_core.last_commit_cycle == u_scoreboard.first_ec_open,
+                "reset: commit not accepted in the first cycle after the reset");
+
+    // The first line to drain after the reset starts from a count of 0. Committed in cycle a with writes queued
+    // from cycle a+11 to a+18, it reads no earlier than a+19 and a+20, so it reaches L2 no earlier than
+    // QUIET_DRAIN + PATIENCE_WAITS cycles after its commit. Port cycle a+11 has no probe read, where a count
+    // left standing would read at once.
+    probes_on = 1;
+    start = cycle;
+    while (!bound_all_written() && cycle - start < 200)
+      bound_run(1);
+    for (int i = 0; i < 6; i++) begin
+      queued.push_back(bound_fresh_line());
+      bound_store(queued[i], 3'd2, 1'b1);
+    end
+    while ((u_matrix.depth() > 0 || u_scoreboard.settling || u_scoreboard.commit_pending) && cycle - start < 300)
+      bound_run(1);
+    bound_run(8);
+    commit_slot = 1;
+    while (commit_slot >= 0 && cycle - start < 320)
+      bound_run(1);
+    commit_at = cycle;
+    bound_run(1);
+    expect_true(u_core.last_commit_cycle == commit_at, "reset: commit of the first line not accepted at once");
+
+    // a WAIT for the last queued line from cycle a+16 puts its last write in cycle a+18 or later
+    last_id = bound_version(queued[queued.size() - 1]);
+    if (first_id >= 0 && last_id >= 0) begin
+      bound_late[last_id] = commit_at + 16;
+      start = cycle;
+      while (u_scoreboard.versions[first_id].drain_cycle == NEVER && cycle - start < 200)
+        bound_run(1);
+      expect_true(u_scoreboard.versions[last_id].waited_until[1] >= commit_at + 16,
+                  "reset: the queued writes ended before the first line had waited for them");
+      expect_true(u_scoreboard.versions[first_id].drain_cycle >= commit_at + QUIET_DRAIN + PATIENCE_WAITS,
+                  $sformatf("reset: the first line after the reset reached L2 %0d cycles after its commit, before %0d waits for queued writes",
+                            u_scoreboard.versions[first_id].drain_cycle - commit_at, PATIENCE_WAITS));
+    end
+    bound_stop();
+  endtask
+
+  // DR-26: conflicts into one bank at a time while its committed lines wait, probes at the retry-run limit and
+  // stores as fast as the credits take them, with L2 always ready. Every bank has a wait count of its own, so the
+  // stream and the backlog visit each bank in turn.
+  task automatic test_drain_bound();
+    u_l2.mode = u_l2.L2_READY;
+    drain_all();
+    bound_drains_seen = u_l2.log_q.size();
+    bound_accepted = u_matrix.accepted;
+    u_matrix.replay_delay = 0;
+    bound_phase = cycle + 1;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      bound_bank = bank;
+      $display("CASE DR-26 conflict stream into bank %0d", bound_bank);
+      bound_start();
+      bound_stream(7);
+      bound_stop();
+
+      $display("CASE DR-26 committed lines fill bank %0d and stores follow", bound_bank);
+      bound_backlog(16, 6);
+      bound_stop();
+    end
+
+    bound_bank = 5;
+    $display("CASE DR-26 core reset while a line's reads outrank line writes");
+    bound_reset();
+
+    $display("SUMMARY drain bound lines %0d stores %0d rollbacks of O %0d of O+1 %0d of O+2 %0d", drain_wait_lines,
+             forward_wait_stores, rollback_distances[0], rollback_distances[1], rollback_distances[2]);
+    for (int bank = 0; bank < BANKS; bank++)
+      $display("SUMMARY drain bound bank %0d lines %0d above %0d cycles %0d above %0d cycles %0d longest %0d", bank,
+               bank_lines[bank], QUIET_DRAIN, bank_slow_lines[bank], QUIET_DRAIN + PATIENCE_WAITS,
+               bank_urgent_lines[bank], bank_drain_max[bank]);
+    $display("FIGURE drain_wait %0d", drain_wait_max);
+    $display("FIGURE forward_wait %0d", forward_wait_max);
+    expect_true(drain_wait_lines >= 150 && forward_wait_stores >= 30,
+                $sformatf("drain bound: only %0d lines and %0d stores measured", drain_wait_lines, forward_wait_stores));
+    expect_true(rollback_distances[0] > 0 && rollback_distances[1] > 0 && rollback_distances[2] > 0,
+                $sformatf("drain bound: rollbacks of O, O+1 and O+2: %0d, %0d and %0d", rollback_distances[0],
+                          rollback_distances[1], rollback_distances[2]));
+
+    // A line measured above QUIET_DRAIN + PATIENCE_WAITS cycles lost the port in more than DRAIN_PATIENCE cycles,
+    // so its count reached DRAIN_PATIENCE. Every bank must show one.
+    for (int bank = 0; bank < BANKS; bank++)
+      expect_true(bank_urgent_lines[bank] > 0, $sformatf("drain bound: no line of bank %0d waited above %0d cycles",
+                                                         bank, QUIET_DRAIN + PATIENCE_WAITS));
+  endtask
