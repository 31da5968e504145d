-- Leaves out: probe RETRY by run length and same-bank pairs, the cycle timing of every path (each transfer is
-- one atomic step), reset and the register ring, the store queue and SRAM port (a line is written when it is
-- allocated; both are in the pipeline model), dr_done after L2's acceptance (folded into it), a second check in
-- flight (only the rp_valid case runs with CHECKS = 2, to its counterexample), and the matrix unit beyond
-- epoch O+3. Probes and check compares are atomic, which the specification's ingress compare makes exact (a
-- store is seen either in the ingress or in the table).

const
  BANKS: 2;                          -- bank b holds line b
  VERSIONS: 2;
  SKID: 2;
  CHECKS: 1;                         -- checks in the pipeline

  -- Rules of the specification, each of which can be switched off to show its failure
  FIX_WAIT: true;                    -- sc_wait for an older buffered version
  FIX_COMMIT_NO_WAIT: true;          -- a commit does not wait for held stores
  FIX_INGRESS: true;                 -- probes and checks compare held stores
  FIX_EARLY_COMMIT: true;            -- the oldest epoch commits before its last store
  FIX_DISCARD: true;                 -- stores discarded up to the replay handshake
  FIX_HELD_COMMIT: true;             -- a commit marks held stores of its epoch committed
  FIX_AHEAD: true;                   -- a held store beyond the window compares as the youngest
  FIX_REPLAY_AFTER_CHECKS: true;     -- rp_valid waits for the checks in flight
  FIX_CORE_STORE: true;              -- sc_wait until the check's epoch is the oldest and opened

type
  bank_t: scalarset(BANKS);
  slot_t: 0..VERSIONS - 1;
  seq_t: 0..7;
  code_t: 0..3;
  epoch_t: -1..5;                    -- ghost: epoch minus the oldest uncommitted one, -1 committed
  position_t: -2..5;
  drain_t: enum { IDLE, TAKEN };
  answer_t: enum { MISS, WAIT, FORWARD };

  version_t: record
    valid: boolean;
    seq: seq_t;
    committed: boolean;
    drain: drain_t;
    epoch: epoch_t;
  end;

  held_t: record
    valid: boolean;
    bank: bank_t;
    seq: seq_t;
    committed: boolean;
    ahead: boolean;                  -- beyond the three-epoch window, waits in the skid buffer
    epoch: epoch_t;
  end;

  bank_state_t: record
    table: array [slot_t] of version_t;
    last_committed: seq_t;
    rollback_owed: boolean;
    core_valid: boolean;             -- ghost: a core store to this line has gone to L2
    core_epoch: -2..3;
  end;

  check_t: record
    valid: boolean;
    bank: bank_t;
    seq: seq_t;
    epoch: 0..3;
    conflict: boolean;
    wait: boolean;
  end;

var
  bank: array [bank_t] of bank_state_t;
  skid: array [0..SKID - 1] of held_t;
  bus: held_t;
  entry_credit: array [bank_t] of 0..VERSIONS;
  egress_valid: boolean;
  egress_bank: bank_t;

  oldest: seq_t;                     -- O
  store_seq: seq_t;                  -- S
  commit_valid: boolean;
  commit_seq: seq_t;
  commit_checks: 0..CHECKS;          -- checks accepted before the commit, still without a result
  check: array [0..CHECKS - 1] of check_t;

  rollback_active: boolean;
  rollback_seq: seq_t;
  rollback_epoch: 0..3;
  rollback_done: array [bank_t] of boolean;
  replay_valid: boolean;

  matrix_last: position_t;           -- epoch of the matrix unit's last store
  matrix_fresh: boolean;             -- next store must open a new epoch
  core_settled: boolean;             -- the core sends no more checks, so no rollback can free space

-- SEQUENCE ARITHMETIC

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + 8) % 8;
end;

function seq_older(version: seq_t; operation: seq_t): boolean;
begin
  return distance(operation, version) >= 1 & distance(operation, version) <= 3;
end;

function seq_same_or_younger(version: seq_t; operation: seq_t): boolean;
begin
  return distance(version, operation) <= 2;
end;

function relative(s: seq_t): position_t;
begin
  if distance(s, oldest) >= 6 then
    return distance(s, oldest) - 8;
  endif;
  return distance(s, oldest);
end;

function ghost_epoch(e: position_t): epoch_t;
begin
  if e < 0 then
    return -1;
  endif;
  return e;
end;

function drain_rank(d: drain_t): 0..1;
begin
  if d = IDLE then
    return 0;
  endif;
  return 1;
end;

-- RECORD HELPERS

procedure clear_version(var v: version_t);
begin
  undefine v;
  v.valid := false;
end;

procedure clear_held(var h: held_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_check(var c: check_t);
begin
  undefine c;
  c.valid := false;
end;

function skid_count(): 0..SKID;
var count: 0..SKID;
begin
  count := 0;
  for i: 0..SKID - 1 do
    if skid[i].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function check_count(): 0..CHECKS;
var count: 0..CHECKS;
begin
  count := 0;
  for i: 0..CHECKS - 1 do
    if check[i].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function ahead_held(): boolean;
begin
  return exists i: 0..SKID - 1 do skid[i].valid & skid[i].ahead endexists;
end;

procedure compact_skid();
begin
  if !skid[0].valid & skid[1].valid then
    skid[0] := skid[1];
    clear_held(skid[1]);
  endif;
end;

procedure compact_table(b: bank_t);
begin
  for i: 0..VERSIONS - 2 do
    if !bank[b].table[i].valid & bank[b].table[i + 1].valid then
      bank[b].table[i] := bank[b].table[i + 1];
      clear_version(bank[b].table[i + 1]);
    endif;
  endfor;
end;

-- IMPLEMENTATION COMPARES

function held_older(h: held_t; operation: seq_t): boolean;
begin
  if h.committed then
    return true;
  endif;
  if FIX_AHEAD & h.ahead then
    return false;
  endif;
  return seq_older(h.seq, operation);
end;

function held_same_or_younger(h: held_t; operation: seq_t): boolean;
begin
  if h.committed then
    return false;
  endif;
  if FIX_AHEAD & h.ahead then
    return true;
  endif;
  return seq_same_or_younger(h.seq, operation);
end;

function held_match(h: held_t; b: bank_t): boolean;
begin
  return FIX_INGRESS & h.valid & h.bank = b;
end;

function probe_answer(b: bank_t; p: seq_t): answer_t;
var answer: answer_t;
begin
  if held_match(bus, b) & held_older(bus, p) then
    return WAIT;
  endif;
  for i: 0..SKID - 1 do
    if held_match(skid[i], b) & held_older(skid[i], p) then
      return WAIT;
    endif;
  endfor;
  answer := MISS;
  for i: slot_t do
    if bank[b].table[i].valid & (bank[b].table[i].committed | seq_older(bank[b].table[i].seq, p)) then
      answer := FORWARD;
    endif;
  endfor;
  return answer;
end;

function check_conflict(b: bank_t; c: seq_t): boolean;
begin
  return (held_match(bus, b) & held_same_or_younger(bus, c))
       | (exists i: 0..SKID - 1 do held_match(skid[i], b) & held_same_or_younger(skid[i], c) endexists)
       | (exists i: slot_t do bank[b].table[i].valid & !bank[b].table[i].committed
                               & seq_same_or_younger(bank[b].table[i].seq, c) endexists);
end;

function check_wait(b: bank_t; c: seq_t): boolean;
begin
  if FIX_CORE_STORE & (c != oldest | relative(store_seq) < relative(c)) then
    return true;
  endif;
  return (held_match(bus, b) & held_older(bus, c))
       | (exists i: 0..SKID - 1 do held_match(skid[i], b) & held_older(skid[i], c) endexists)
       | (exists i: slot_t do bank[b].table[i].valid
                               & (bank[b].table[i].committed | seq_older(bank[b].table[i].seq, c)) endexists);
end;

-- SPECIFICATION (GHOST EPOCHS)

function spec_probe(b: bank_t; k: 0..3): answer_t;
var answer: answer_t;
begin
  for i: 0..SKID - 1 do
    if skid[i].valid & skid[i].bank = b & skid[i].epoch < k then
      return WAIT;
    endif;
  endfor;
  if bus.valid & bus.bank = b & bus.epoch < k then
    return WAIT;
  endif;
  answer := MISS;
  for i: slot_t do
    if bank[b].table[i].valid & bank[b].table[i].epoch < k then
      answer := FORWARD;
    endif;
  endfor;
  return answer;
end;

function spec_older_exists(b: bank_t; k: 0..3): boolean;
begin
  return (bus.valid & bus.bank = b & bus.epoch < k)
       | (exists i: 0..SKID - 1 do skid[i].valid & skid[i].bank = b & skid[i].epoch < k endexists)
       | (exists i: slot_t do bank[b].table[i].valid & bank[b].table[i].epoch < k endexists);
end;

function spec_younger_exists(b: bank_t; k: 0..3): boolean;
begin
  return (bus.valid & bus.bank = b & bus.epoch >= k)
       | (exists i: 0..SKID - 1 do skid[i].valid & skid[i].bank = b & skid[i].epoch >= k endexists)
       | (exists i: slot_t do bank[b].table[i].valid & bank[b].table[i].epoch >= k endexists);
end;

function spec_wait(b: bank_t; k: 0..3): boolean;
begin
  if FIX_CORE_STORE & (k != 0 | matrix_last < k) then
    return true;
  endif;
  return spec_older_exists(b, k);
end;

-- EPOCH MANAGER

procedure squash_held(var h: held_t; e: 0..3);
begin
  if h.valid & held_same_or_younger(h, rollback_seq) then
    assert h.epoch >= e "rollback squashes a store it must keep";
    clear_held(h);
  endif;
end;

procedure start_rollback(s: seq_t; e: 0..3);
var squashed: boolean;
begin
  assert !replay_valid "rollback epoch changes while rp_valid is high";
  rollback_active := true;
  rollback_seq := s;
  rollback_epoch := e;
  for b: bank_t do
    rollback_done[b] := false;
  endfor;

  -- ingress
  squash_held(skid[0], e);
  squash_held(skid[1], e);
  compact_skid();
  if bus.valid & held_same_or_younger(bus, s) then
    assert bus.epoch >= e "rollback squashes a store it must keep";
    entry_credit[bus.bank] := entry_credit[bus.bank] + 1;
    clear_held(bus);
  endif;

  -- banks: a suffix of uncommitted versions
  for b: bank_t do
    squashed := false;
    for i: slot_t do
      if bank[b].table[i].valid then
        if !bank[b].table[i].committed & seq_same_or_younger(bank[b].table[i].seq, s) then
          assert bank[b].table[i].epoch >= e "rollback frees a version it must keep";
          entry_credit[b] := entry_credit[b] + 1;
          clear_version(bank[b].table[i]);
          squashed := true;
        else
          assert !squashed "rollback frees a version that is not in the table's suffix";
        endif;
      endif;
    endfor;
    bank[b].rollback_owed := true;
  endfor;

  assert !(exists b: bank_t do spec_younger_exists(b, e) endexists) "a rolled-back store survives the rollback";
end;

-- Every rule compares sequence numbers mod 8, so turning all of them back by one is exact. It keeps O at 0
-- and the state count eight times lower.
procedure rotate();
begin
  for b: bank_t do
    for i: slot_t do
      if bank[b].table[i].valid & !bank[b].table[i].committed then
        bank[b].table[i].seq := (bank[b].table[i].seq + 7) % 8;
      endif;
    endfor;
    bank[b].last_committed := (bank[b].last_committed + 7) % 8;
  endfor;
  for i: 0..SKID - 1 do
    if skid[i].valid & !isundefined(skid[i].seq) then
      skid[i].seq := (skid[i].seq + 7) % 8;
    endif;
  endfor;
  if bus.valid & !isundefined(bus.seq) then
    bus.seq := (bus.seq + 7) % 8;
  endif;
  for i: 0..CHECKS - 1 do
    if check[i].valid then
      check[i].seq := (check[i].seq + 7) % 8;
    endif;
  endfor;
  if rollback_active then
    rollback_seq := (rollback_seq + 7) % 8;
  endif;
  store_seq := (store_seq + 7) % 8;
  oldest := (oldest + 7) % 8;
end;

procedure apply_commit(c: seq_t);
begin
  for b: bank_t do
    for i: slot_t do
      if bank[b].table[i].valid & !bank[b].table[i].committed & bank[b].table[i].seq = c then
        bank[b].table[i].committed := true;
        undefine bank[b].table[i].seq;
      endif;
    endfor;
    bank[b].last_committed := c;
  endfor;
  if FIX_HELD_COMMIT then
    for i: 0..SKID - 1 do
      if skid[i].valid & !skid[i].committed & !skid[i].ahead & skid[i].seq = c then
        skid[i].committed := true;
        undefine skid[i].seq;
      endif;
    endfor;
    if bus.valid & !bus.committed & bus.seq = c then
      bus.committed := true;
      undefine bus.seq;
    endif;
  endif;
  oldest := (oldest + 1) % 8;

  -- ghost epochs move with the window
  for b: bank_t do
    for i: slot_t do
      if bank[b].table[i].valid then
        bank[b].table[i].epoch := ghost_epoch(bank[b].table[i].epoch - 1);
      endif;
    endfor;
    if bank[b].core_valid then
      if bank[b].core_epoch = -2 then
        bank[b].core_valid := false;
        undefine bank[b].core_epoch;
      else
        bank[b].core_epoch := bank[b].core_epoch - 1;
      endif;
    endif;
  endfor;
  for i: 0..SKID - 1 do
    if skid[i].valid then
      skid[i].epoch := ghost_epoch(skid[i].epoch - 1);
      if skid[i].ahead & distance(skid[i].seq, oldest) <= 2 then
        skid[i].ahead := false;
      endif;
    endif;
  endfor;
  if bus.valid then
    bus.epoch := ghost_epoch(bus.epoch - 1);
  endif;
  for i: 0..CHECKS - 1 do
    if check[i].valid then
      assert check[i].epoch >= 1 "a check of the committed epoch is still in flight";
      check[i].epoch := check[i].epoch - 1;
    endif;
  endfor;
  if rollback_active then
    assert rollback_epoch >= 1 "commit of the rolled-back epoch processed";
    rollback_epoch := rollback_epoch - 1;
  endif;
  assert matrix_last >= -1 "store pointer lags the oldest epoch by more than two";
  matrix_last := matrix_last - 1;
  rotate();
end;

-- MATRIX UNIT: STORES

ruleset b: bank_t; step: 0..3 do
  rule "store accepted"
    skid_count() < SKID & !ahead_held()
    & !(rollback_active & (FIX_DISCARD | !replay_valid))
    & !(matrix_fresh & step = 0)
    & matrix_last + step <= 3
  ==>
  var code: code_t;
      d: code_t;
      s: seq_t;
      position: position_t;
      slot: 0..SKID - 1;
  begin
    position := matrix_last + step;
    code := (oldest + position + 8) % 4;
    d := (code - store_seq + 8) % 4;
    s := (store_seq + d) % 8;
    assert s = (oldest + position + 8) % 8 "store decodes to another epoch than the matrix unit's";
    if skid[0].valid then slot := 1; else slot := 0; endif;
    skid[slot].valid := true;
    skid[slot].bank := b;
    skid[slot].seq := s;
    if FIX_HELD_COMMIT then
      skid[slot].committed := relative(store_seq) + d < 0;
    else
      skid[slot].committed := d = 0 & relative(store_seq) < 0;
    endif;
    if FIX_HELD_COMMIT & skid[slot].committed then
      undefine skid[slot].seq;
    endif;
    skid[slot].ahead := d >= 1 & relative(store_seq) + d > 2;
    skid[slot].epoch := ghost_epoch(position);
    store_seq := s;
    matrix_last := position;
    matrix_fresh := false;
  end;
endruleset;

-- TOP: INGRESS AND STORE BUS

rule "skid buffer sends"
  skid[0].valid & !skid[0].ahead & !bus.valid
  & entry_credit[skid[0].bank] > 0
==>
begin
  entry_credit[skid[0].bank] := entry_credit[skid[0].bank] - 1;
  bus := skid[0];
  clear_held(skid[0]);
  compact_skid();
end;

rule "bank allocates"
  bus.valid
==>
var b: bank_t;
    slot: slot_t;
begin
  b := bus.bank;
  assert !bank[b].table[VERSIONS - 1].valid "store arrives at a full table";
  if bank[b].table[0].valid then slot := 1; else slot := 0; endif;
  bank[b].table[slot].valid := true;
  if !isundefined(bus.seq) then
    bank[b].table[slot].seq := bus.seq;
  endif;
  if FIX_HELD_COMMIT & bus.committed then
    bank[b].table[slot].committed := true;
  else
    bank[b].table[slot].committed := distance(bank[b].last_committed, bus.seq) <= 3;
  endif;
  if bank[b].table[slot].committed then
    undefine bank[b].table[slot].seq;
  endif;
  bank[b].table[slot].drain := IDLE;
  bank[b].table[slot].epoch := bus.epoch;
  clear_held(bus);
end;

-- BANK

ruleset b: bank_t do
  rule "ep_rollback_done"
    bank[b].rollback_owed
  ==>
  begin
    bank[b].rollback_owed := false;
    rollback_done[b] := true;
  end;

  rule "drain read and take"
    !egress_valid
    & exists i: slot_t do bank[b].table[i].valid & bank[b].table[i].drain = IDLE
                        & bank[b].table[i].committed
                        & forall j: slot_t do j < i -> bank[b].table[j].drain != IDLE endforall endexists
  ==>
  var found: boolean;
  begin
    found := false;
    for i: slot_t do
      if !found & bank[b].table[i].valid & bank[b].table[i].drain = IDLE then
        assert bank[b].table[i].epoch < 0 "an uncommitted version is drained";
        bank[b].table[i].drain := TAKEN;
        egress_valid := true;
        egress_bank := b;
        found := true;
      endif;
    endfor;
  end;

endruleset;

-- L2

-- The top pulses dr_done in the same step, so the version is freed when L2 accepts its line.
rule "L2 accepts"
  egress_valid
==>
var b: bank_t;
begin
  b := egress_bank;
  assert bank[b].table[0].valid & bank[b].table[0].drain = TAKEN "egress holds a line that is not its bank's oldest";
  entry_credit[b] := entry_credit[b] + 1;
  clear_version(bank[b].table[0]);
  compact_table(b);
  egress_valid := false;
  undefine egress_bank;
end;

-- CORE: CHECKS AND COMMITS

ruleset b: bank_t; k: 0..3 do
  rule "check accepted"
    !rollback_active & check_count() < CHECKS & !(commit_valid & k = 0) & !core_settled
  ==>
  var c: seq_t;
      slot: 0..CHECKS - 1;
  begin
    c := (oldest + k) % 8;
    slot := check_count();
    check[slot].valid := true;
    check[slot].bank := b;
    check[slot].seq := c;
    check[slot].epoch := k;
    check[slot].conflict := check_conflict(b, c);
    check[slot].wait := FIX_WAIT & check_wait(b, c);
    assert check[slot].conflict = spec_younger_exists(b, k) "sc_conflict differs from the specification";
    if FIX_WAIT then
      assert check[slot].wait = spec_wait(b, k) "sc_wait differs from the specification";
    endif;
  end;
endruleset;

rule "check result"
  check[0].valid
==>
var b: bank_t;
    k: 0..3;
begin
  b := check[0].bank;
  k := check[0].epoch;
  if check[0].conflict then
    if !(rollback_active & distance(check[0].seq, rollback_seq) <= 3) then
      start_rollback(check[0].seq, k);
    endif;
  elsif !check[0].wait then
    -- the core store goes to its cache or L2
    assert !spec_older_exists(b, k) "a core store goes to L2 while an older tile line is buffered";
    -- Remember the core store only while a later tile store could still be older than it.
    if (k > matrix_last | k > 0) & (!bank[b].core_valid | bank[b].core_epoch < k) then
      bank[b].core_valid := true;
      bank[b].core_epoch := k;
    endif;
  endif;
  for i: 0..CHECKS - 1 do
    if i < CHECKS - 1 then
      check[i] := check[i + 1];
    endif;
  endfor;
  clear_check(check[CHECKS - 1]);
  if commit_valid & commit_checks > 0 then
    commit_checks := commit_checks - 1;
  endif;
end;

rule "commit accepted"
  !commit_valid
  & (FIX_EARLY_COMMIT -> relative(store_seq) >= -1)
  & (!FIX_EARLY_COMMIT -> relative(store_seq) >= 1)
==>
begin
  commit_valid := true;
  commit_seq := oldest;
  commit_checks := check_count();
end;

rule "commit processed"
  commit_valid & commit_checks = 0
  & (FIX_COMMIT_NO_WAIT | (skid_count() = 0 & !bus.valid))
==>
begin
  if rollback_active & seq_same_or_younger(commit_seq, rollback_seq) then
    -- dropped, ERR_COMMIT_ROLLED_BACK
  else
    assert commit_seq = oldest "commit of an epoch that is not the oldest";
    apply_commit(commit_seq);
  endif;
  commit_valid := false;
  undefine commit_seq;
end;

rule "core stops checking"
  !core_settled
==>
begin
  core_settled := true;
end;

-- REPLAY

rule "rp_valid rises"
  rollback_active & !replay_valid
  & (forall b: bank_t do rollback_done[b] endforall)
  & (FIX_REPLAY_AFTER_CHECKS -> check_count() = 0)
==>
begin
  replay_valid := true;
  if !FIX_DISCARD then
    store_seq := (rollback_seq + 7) % 8;
  endif;
end;

rule "replay handshake"
  replay_valid
==>
begin
  replay_valid := false;
  rollback_active := false;
  if FIX_DISCARD then
    store_seq := (rollback_seq + 7) % 8;
  endif;
  matrix_last := rollback_epoch - 1;
  matrix_fresh := true;
  undefine rollback_seq;
  undefine rollback_epoch;
  for b: bank_t do
    rollback_done[b] := false;
  endfor;
end;

-- RESET STATE

startstate
begin
  for b: bank_t do
    for i: slot_t do
      clear_version(bank[b].table[i]);
    endfor;
    bank[b].last_committed := 7;
    bank[b].rollback_owed := false;
    bank[b].core_valid := false;
    undefine bank[b].core_epoch;
    entry_credit[b] := VERSIONS;
    rollback_done[b] := false;
  endfor;
  for i: 0..SKID - 1 do
    clear_held(skid[i]);
  endfor;
  clear_held(bus);
  egress_valid := false;
  undefine egress_bank;
  oldest := 0;
  store_seq := 7;
  commit_valid := false;
  undefine commit_seq;
  commit_checks := 0;
  for i: 0..CHECKS - 1 do
    clear_check(check[i]);
  endfor;
  rollback_active := false;
  undefine rollback_seq;
  undefine rollback_epoch;
  replay_valid := false;
  matrix_last := -1;
  matrix_fresh := true;
  core_settled := false;
end;

-- DATA

invariant "probe answer equals the specification"
  forall b: bank_t do forall k: 0..3 do
    (commit_valid & k = 0)
    | (rollback_active & distance((oldest + k) % 8, rollback_seq) <= 3)
    | probe_answer(b, (oldest + k) % 8) = spec_probe(b, k)
  endforall endforall;

-- ORDER

invariant "versions of a bank in arrival order, committed ones first"
  forall b: bank_t do forall i: slot_t do
    bank[b].table[i].valid ->
      (bank[b].table[i].committed = (bank[b].table[i].epoch < 0))
      & (i > 0 -> bank[b].table[i - 1].valid
                  & bank[b].table[i - 1].epoch <= bank[b].table[i].epoch
                  & drain_rank(bank[b].table[i - 1].drain) >= drain_rank(bank[b].table[i].drain))
  endforall endforall;

invariant "held stores follow the table in epoch order"
  forall b: bank_t do forall i: slot_t do forall j: 0..SKID - 1 do
    (bank[b].table[i].valid & bus.valid & bus.bank = b -> bank[b].table[i].epoch <= bus.epoch)
    & (bank[b].table[i].valid & skid[j].valid & skid[j].bank = b -> bank[b].table[i].epoch <= skid[j].epoch)
    & (bus.valid & skid[j].valid & skid[j].bank = bus.bank -> bus.epoch <= skid[j].epoch)
  endforall endforall endforall
  & (skid[0].valid & skid[1].valid & skid[0].bank = skid[1].bank -> skid[0].epoch <= skid[1].epoch);

invariant "sequence numbers match the epochs"
  forall b: bank_t do forall i: slot_t do
    bank[b].table[i].valid & bank[b].table[i].epoch >= 0 ->
      bank[b].table[i].seq = (oldest + bank[b].table[i].epoch) % 8
  endforall endforall
  & (bus.valid & bus.epoch >= 0 -> bus.seq = (oldest + bus.epoch) % 8)
  & forall j: 0..SKID - 1 do
      skid[j].valid & skid[j].epoch >= 0 -> skid[j].seq = (oldest + skid[j].epoch) % 8
    endforall;

invariant "at most three uncommitted epochs reach the banks"
  forall b: bank_t do forall i: slot_t do
    bank[b].table[i].valid -> bank[b].table[i].epoch <= 2
  endforall endforall
  & (bus.valid -> bus.epoch <= 2);

-- OWNERSHIP

invariant "entry credits match the table"
  forall b: bank_t do
    entry_credit[b] + (bus.valid & bus.bank = b ? 1 : 0)
      + (bank[b].table[0].valid ? 1 : 0) + (bank[b].table[1].valid ? 1 : 0) = VERSIONS
  endforall;

invariant "no tile line older than a core store reaches L2 after it"
  forall b: bank_t do
    bank[b].core_valid ->
      !(exists i: slot_t do bank[b].table[i].valid & bank[b].table[i].epoch < bank[b].core_epoch endexists)
      & !(bus.valid & bus.bank = b & bus.epoch < bank[b].core_epoch)
      & !(exists j: 0..SKID - 1 do skid[j].valid & skid[j].bank = b & skid[j].epoch < bank[b].core_epoch endexists)
  endforall;

-- DEADLOCK

-- The core can stop checking in every state, and the buffer must then still drain without a rollback.

liveness "the buffer can always drain empty"
  !rollback_active & !commit_valid & !egress_valid & skid_count() = 0 & !bus.valid & check_count() = 0
  & forall b: bank_t do
      !bank[b].table[0].valid
    endforall;
