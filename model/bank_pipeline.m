-- Leaves out: checks (their compare is the probe's), the top beyond its credit counters and the fifth-probe
-- limit, data values (a slot generation stands for the data), a queue deeper than one line, a second line
-- (LINES = 2 runs past five minutes), probes of the first half (PROBE_HALVES = 2, also past five minutes), and
-- rollbacks of O (only O+1 is rolled back, which frees a suffix behind kept versions), and the capture and
-- hand-over cycles between two drained lines (the next line may read at once, which only adds to the port's
-- load). It runs three times: for the answers with rollbacks, with STARVATION true for the port bounds without
-- rollbacks, and with ROLLBACK_WAITS true for the bounds of the drain priority with them.

const
  VERSIONS: 2;
  QUEUE: 1;
  DRAIN_REGS: 2;
  LINES: 1;
  PROBE_HALVES: 1;                   -- probes read the second half only, the one written last
  STARVATION: false;                 -- count port waits, with no rollbacks (rollbacks can free entries for more writes)
  ROLLBACK_WAITS: false;             -- count port waits with rollbacks, against the bounds of the drain priority
  FIX_DRAIN_PRIORITY: true;          -- a line's drain reads go ahead of line writes once it has waited
  DRAIN_PATIENCE: 8;
  RETRY_RUN: 4;                      -- consecutive probe cycles a bank may take
  WRITE_BOUND: FIX_DRAIN_PRIORITY ? 3 * RETRY_RUN + 2 : RETRY_RUN;   -- cycles a queued write may wait for the port
  DRAIN_BOUND: (RETRY_RUN + 1) * (2 * VERSIONS - 1);   -- cycles a drainable version may wait for the port
  READ_BOUND: DRAIN_PATIENCE + RETRY_RUN;              -- cycles one drain read may wait, with rollbacks
  LINE_BOUND: DRAIN_PATIENCE + 2 * RETRY_RUN;          -- cycles both drain reads of a line may wait, with rollbacks

type
  slot_t: 0..VERSIONS - 1;
  count_t: 0..VERSIONS;
  seq_t: 0..7;
  line_t: 0..LINES - 1;
  half_t: 0..1;
  generation_t: 0..1;                -- ghost: flips on every allocation of a slot
  drain_t: enum { IDLE, READING, HELD, TAKEN };
  answer_t: enum { MISS, WAIT, FORWARD };

  version_t: record
    valid: boolean;
    line: line_t;
    seq: seq_t;                      -- undefined once committed
    committed: boolean;
    written: array [half_t] of boolean;
    drain: drain_t;
    generation: generation_t;
  end;

  probe_t: record
    valid: boolean;
    line: line_t;
    seq: seq_t;
    half: half_t;
    hit: array [slot_t] of boolean;
    generation: array [slot_t] of generation_t;
  end;

var
  table: array [slot_t] of version_t;
  head: slot_t;
  count: count_t;
  last_committed: seq_t;
  sram: array [slot_t] of array [half_t] of generation_t;

  queue_valid: boolean;
  queue_slot: slot_t;
  queue_word: half_t;
  drain_word: half_t;                -- next word of the READING version
  show_gap: boolean;                 -- dr_valid low in the cycle after a take
  drain_waited: 0..DRAIN_PATIENCE;   -- waits of the line being read, held at DRAIN_PATIENCE

  input_probe: probe_t;              -- bank input register
  hit_probe: probe_t;                -- hit vector register
  input_store_valid: boolean;
  input_store_line: line_t;
  input_store_seq: seq_t;
  input_commit: boolean;
  input_rollback: boolean;
  input_rollback_seq: seq_t;
  input_done: boolean;

  credit_owed: 0..QUEUE + 1;
  free_owed: 0..VERSIONS + 1;
  rollback_owed: boolean;

  queue_credit: 0..QUEUE;            -- top counters
  entry_credit: 0..VERSIONS;
  store_seq: seq_t;                  -- epoch of the last store sent, relative to O = 0
  probe_run: 0..RETRY_RUN;
  taken: count_t;                    -- lines taken and not yet given dr_done

  write_wait: 0..WRITE_BOUND + 1;
  drain_wait: 0..DRAIN_BOUND + 1;
  read_wait: 0..READ_BOUND + 1;
  line_wait: 0..LINE_BOUND + 1;

-- SEQUENCE ARITHMETIC

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + 8 - b) % 8;
end;

function seq_older(version: seq_t; operation: seq_t): boolean;
begin
  return distance(operation, version) >= 1 & distance(operation, version) <= 3;
end;

function seq_same_or_younger(version: seq_t; operation: seq_t): boolean;
begin
  return distance(version, operation) <= 2;
end;

function slot_at(position: count_t): slot_t;
begin
  return (head + position) % VERSIONS;
end;

function older_than(v: version_t; p: seq_t): boolean;
begin
  if v.committed then
    return true;
  endif;
  return seq_older(v.seq, p);
end;

procedure clear_probe(var p: probe_t);
begin
  undefine p;
  p.valid := false;
end;

-- SELECT STAGE (combinational in the cycle after the hit vector register loads)

function select_slot(): 0..VERSIONS;          -- VERSIONS when nothing is selected
var chosen: 0..VERSIONS;
begin
  chosen := VERSIONS;
  for position: 0..VERSIONS - 1 do
    if position < count then
      if hit_probe.hit[slot_at(position)] & table[slot_at(position)].valid
         & table[slot_at(position)].generation = hit_probe.generation[slot_at(position)] then
        chosen := slot_at(position);
      endif;
    endif;
  endfor;
  return chosen;
end;

function probe_needs_read(): boolean;
var chosen: 0..VERSIONS;
begin
  if !hit_probe.valid then
    return false;
  endif;
  chosen := select_slot();
  return chosen < VERSIONS & table[chosen].written[hit_probe.half];
end;

function drain_candidate(): 0..VERSIONS;
var held: 0..VERSIONS;
    chosen: 0..VERSIONS;
begin
  held := 0;
  chosen := VERSIONS;
  for position: 0..VERSIONS - 1 do
    if position < count then
      if table[slot_at(position)].drain = READING | table[slot_at(position)].drain = HELD then
        held := held + 1;
      endif;
    endif;
  endfor;
  for position: 0..VERSIONS - 1 do
    if position < count & chosen = VERSIONS then
      if table[slot_at(position)].drain = READING then
        chosen := slot_at(position);
      elsif table[slot_at(position)].drain = IDLE then
        if table[slot_at(position)].committed & table[slot_at(position)].written[0]
           & table[slot_at(position)].written[1] & held < DRAIN_REGS then
          chosen := slot_at(position);
        else
          return VERSIONS;
        endif;
      endif;
    endif;
  endfor;
  return chosen;
end;

-- Oldest drain register holding a line, shown on dr_valid.
function shown_slot(): 0..VERSIONS;
var chosen: 0..VERSIONS;
begin
  chosen := VERSIONS;
  for position: 0..VERSIONS - 1 do
    if position < count & chosen = VERSIONS then
      if table[slot_at(position)].drain = HELD then
        chosen := slot_at(position);
      elsif table[slot_at(position)].drain != TAKEN then
        return VERSIONS;
      endif;
    endif;
  endfor;
  return chosen;
end;

-- SPECIFICATION AT THE SELECT EDGE

procedure check_select();
var youngest: 0..VERSIONS;
    chosen: 0..VERSIONS;
    expected: answer_t;
    answer: answer_t;
begin
  youngest := VERSIONS;
  for position: 0..VERSIONS - 1 do
    if position < count then
      if table[slot_at(position)].line = hit_probe.line & older_than(table[slot_at(position)], hit_probe.seq) then
        youngest := slot_at(position);
      endif;
    endif;
  endfor;

  -- a version allocated after the compare was still in the top's store registers at the top's compare,
  -- so the top answers WAIT and the bank's answer is not used
  if youngest < VERSIONS then
    if !hit_probe.hit[youngest] | table[youngest].generation != hit_probe.generation[youngest] then
      return;
    endif;
  endif;

  if youngest = VERSIONS then
    expected := MISS;
  elsif table[youngest].written[hit_probe.half] then
    expected := FORWARD;
  else
    expected := WAIT;
  endif;

  chosen := select_slot();
  if chosen = VERSIONS then
    answer := MISS;
  elsif table[chosen].written[hit_probe.half] then
    answer := FORWARD;
    assert sram[chosen][hit_probe.half] = table[chosen].generation "probe reads words of another version";
  else
    answer := WAIT;
  endif;
  assert answer = expected "probe answer differs from the specification at the select edge";
  assert answer != FORWARD | chosen = youngest "probe forwards another version than the youngest older one";
end;

-- TABLE UPDATES

procedure allocate(line: line_t; s: seq_t; commit_now: boolean);
var slot: slot_t;
begin
  assert count < VERSIONS "store arrives at a full table";
  assert !queue_valid "store arrives at a full queue";
  slot := slot_at(count);
  table[slot].valid := true;
  table[slot].line := line;
  table[slot].committed := commit_now | distance(last_committed, s) <= 3;
  if table[slot].committed then
    undefine table[slot].seq;
  else
    table[slot].seq := s;
  endif;
  table[slot].written[0] := false;
  table[slot].written[1] := false;
  table[slot].drain := IDLE;
  table[slot].generation := 1 - table[slot].generation;
  -- Unwritten words hold the old generation and a free slot's words are undefined, so no state remembers what a
  -- slot held before. This halves the states of the runs with rollbacks.
  for h: half_t do
    sram[slot][h] := 1 - table[slot].generation;
  endfor;
  count := count + 1;
  queue_valid := true;
  queue_slot := slot;
  queue_word := 0;
end;

procedure free_head();
begin
  table[head].valid := false;
  undefine table[head].line;
  undefine table[head].seq;
  undefine table[head].committed;
  undefine table[head].written;
  undefine table[head].drain;
  undefine sram[head];
  head := (head + 1) % VERSIONS;
  count := count - 1;
  free_owed := free_owed + 1;
end;

procedure rollback(r: seq_t);
var slot: slot_t;
    stop: boolean;
begin
  stop := false;
  for position: 0..VERSIONS - 1 do
    if !stop & count > 0 then
      slot := slot_at(count - 1);
      if !table[slot].committed & seq_same_or_younger(table[slot].seq, r) then
        if queue_valid & queue_slot = slot then
          queue_valid := false;
          undefine queue_slot;
          undefine queue_word;
          credit_owed := credit_owed + 1;
        endif;
        table[slot].valid := false;
        undefine table[slot].line;
        undefine table[slot].seq;
        undefine table[slot].committed;
        undefine table[slot].written;
        undefine table[slot].drain;
        undefine sram[slot];
        count := count - 1;
        free_owed := free_owed + 1;
      else
        stop := true;
      endif;
    endif;
  endfor;
  assert !(exists i: slot_t do table[i].valid & !table[i].committed & seq_same_or_younger(table[i].seq, r) endexists)
    "rollback leaves a version of the rolled-back epochs";
end;

-- Commits keep O at 0 by turning every sequence number back by one; comparisons are mod 8, so this is exact.
procedure rotate();
begin
  for i: slot_t do
    if table[i].valid & !table[i].committed then
      table[i].seq := (table[i].seq + 7) % 8;
    endif;
  endfor;
  if input_probe.valid then input_probe.seq := (input_probe.seq + 7) % 8; endif;
  if hit_probe.valid then hit_probe.seq := (hit_probe.seq + 7) % 8; endif;
  if input_store_valid then input_store_seq := (input_store_seq + 7) % 8; endif;
  if input_rollback then input_rollback_seq := (input_rollback_seq + 7) % 8; endif;
  last_committed := (last_committed + 7) % 8;
  store_seq := (store_seq + 7) % 8;
end;

-- CLOCK EDGE

ruleset store_in: 0..LINES; store_step: 0..1; probe_in: 0..LINES; probe_k: 0..3; probe_half: 1 - PROBE_HALVES + 1..1;
        epoch_in: 0..2; take: boolean; done: boolean do
  rule "edge"
    -- top: stores need both credits, stay in the three-epoch window and leave no rolled-back store in flight
    (store_in > 0 -> queue_credit > 0 & entry_credit > 0 & distance((store_seq + store_step) % 8, 0) <= 2
                     & !(epoch_in >= 2 & seq_same_or_younger((store_seq + store_step) % 8, 1)))
    & (store_in = 0 -> store_step = 0)
    -- top: the fifth consecutive probe retries, and no probe of an epoch whose commit is on its way
    & (probe_in > 0 -> probe_run < RETRY_RUN & !(input_commit & probe_k = 0))
    & (probe_in = 0 -> probe_k = 0 & probe_half = 1)
    -- epoch inputs: 1 commit of O, 2 rollback of O+1
    & (epoch_in >= 2 -> !input_rollback & !rollback_owed & !STARVATION)
    & (take -> shown_slot() < VERSIONS & !show_gap)
    & (done -> taken > 0 & !input_done)
  ==>
  var port_probe: boolean;
      port_write: boolean;
      port_drain: 0..VERSIONS;
      candidate: 0..VERSIONS;
      urgent: boolean;
      drain_waits: boolean;
      line_done: boolean;
      shown: 0..VERSIONS;
      store_squashed: boolean;
      commit_now: boolean;
  begin
    -- SRAM PORT: probe read > drain read of a line that has waited DRAIN_PATIENCE cycles > line write > drain read
    candidate := drain_candidate();
    urgent := FIX_DRAIN_PRIORITY & candidate < VERSIONS & drain_waited = DRAIN_PATIENCE;
    port_probe := probe_needs_read();
    port_write := !port_probe & queue_valid & !urgent;
    port_drain := VERSIONS;
    if !port_probe & !port_write then
      port_drain := candidate;
    endif;
    drain_waits := candidate < VERSIONS & port_drain = VERSIONS;
    line_done := port_drain < VERSIONS & drain_word = 1;

    -- The count starts at 0 for every line, as at drain_start. It stays 0 with the rule off to keep the states down.
    if FIX_DRAIN_PRIORITY & drain_waits & drain_waited < DRAIN_PATIENCE then
      drain_waited := drain_waited + 1;
    elsif line_done then
      drain_waited := 0;
    endif;

    -- port waits
    if (STARVATION | ROLLBACK_WAITS) & queue_valid & !port_write then
      write_wait := write_wait + 1;
    else
      write_wait := 0;
    endif;
    if STARVATION & drain_waits then
      drain_wait := drain_wait + 1;
    else
      drain_wait := 0;
    endif;
    if ROLLBACK_WAITS & drain_waits then
      read_wait := read_wait + 1;
      line_wait := line_wait + 1;
    else
      read_wait := 0;
      if line_done then
        line_wait := 0;
      endif;
    endif;

    -- select edge: the SRAM latches the address and reads
    if hit_probe.valid then
      check_select();
    endif;

    -- port operation
    if port_write then
      sram[queue_slot][queue_word] := table[queue_slot].generation;
      table[queue_slot].written[queue_word] := true;
      if queue_word = 1 then
        queue_valid := false;
        undefine queue_slot;
        undefine queue_word;
        credit_owed := credit_owed + 1;
      else
        queue_word := 1;
      endif;
    endif;
    if port_drain < VERSIONS then
      assert sram[port_drain][drain_word] = table[port_drain].generation "drain reads words of another version";
      table[port_drain].drain := READING;
      if drain_word = 1 then
        table[port_drain].drain := HELD;
        drain_word := 0;
      else
        drain_word := 1;
      endif;
    endif;

    -- hit vector from the table after the last edge
    hit_probe := input_probe;
    if input_probe.valid then
      for i: slot_t do
        hit_probe.hit[i] := table[i].valid & table[i].line = input_probe.line & older_than(table[i], input_probe.seq);
        hit_probe.generation[i] := hit_probe.hit[i] ? table[i].generation : 0;
      endfor;
    endif;

    -- drain take and dr_done
    shown := shown_slot();
    show_gap := take;
    if take then
      table[shown].drain := TAKEN;
      taken := taken + 1;
    endif;
    if input_done then
      assert count > 0 & table[head].drain = TAKEN "dr_done for a line not taken";
      free_head();
    endif;

    -- epoch broadcasts and the store allocated at this edge
    commit_now := input_commit;
    store_squashed := input_store_valid & input_rollback & seq_same_or_younger(input_store_seq, input_rollback_seq);
    if input_rollback then
      rollback(input_rollback_seq);
      rollback_owed := true;
    endif;
    if input_commit then
      for i: slot_t do
        if table[i].valid & !table[i].committed & table[i].seq = 0 then
          table[i].committed := true;
          undefine table[i].seq;
        endif;
      endfor;
      last_committed := 0;
    endif;
    if input_store_valid then
      if store_squashed then
        credit_owed := credit_owed + 1;
        free_owed := free_owed + 1;
      else
        allocate(input_store_line, input_store_seq, commit_now & input_store_seq = 0);
      endif;
    endif;
    if input_commit then
      rotate();
    endif;

    -- credit and free pulses, one of each per cycle
    if credit_owed > 0 then
      credit_owed := credit_owed - 1;
      queue_credit := queue_credit + 1;
    endif;
    if free_owed > 0 then
      free_owed := free_owed - 1;
      entry_credit := entry_credit + 1;
    endif;
    if input_rollback = false & rollback_owed & !input_store_valid then
      rollback_owed := false;
    endif;

    -- bank input register
    clear_probe(input_probe);
    if probe_in > 0 then
      input_probe.valid := true;
      input_probe.line := probe_in - 1;
      input_probe.seq := probe_k;
      input_probe.half := probe_half;
      for i: slot_t do
        input_probe.hit[i] := false;
        input_probe.generation[i] := 0;
      endfor;
      probe_run := probe_run + 1;
    else
      probe_run := 0;
    endif;
    input_store_valid := store_in > 0;
    if store_in > 0 then
      input_store_line := store_in - 1;
      input_store_seq := (store_seq + store_step) % 8;
      store_seq := (store_seq + store_step) % 8;
      queue_credit := queue_credit - 1;
      entry_credit := entry_credit - 1;
    else
      undefine input_store_line;
      undefine input_store_seq;
    endif;
    input_commit := epoch_in = 1;
    input_rollback := epoch_in >= 2;
    if epoch_in >= 2 then
      input_rollback_seq := 1;
      if distance(store_seq, 1) <= 2 then
        store_seq := 0;
      endif;
    else
      undefine input_rollback_seq;
    endif;
    input_done := done;
    if done then
      taken := taken - 1;
    endif;
  end;
endruleset;

startstate
begin
  for i: slot_t do
    undefine table[i];
    table[i].valid := false;
    table[i].generation := 0;
    undefine sram[i];
  endfor;
  head := 0;
  count := 0;
  last_committed := 7;
  queue_valid := false;
  undefine queue_slot;
  undefine queue_word;
  drain_word := 0;
  show_gap := false;
  clear_probe(input_probe);
  clear_probe(hit_probe);
  input_store_valid := false;
  undefine input_store_line;
  undefine input_store_seq;
  input_commit := false;
  input_rollback := false;
  undefine input_rollback_seq;
  input_done := false;
  credit_owed := 0;
  free_owed := 0;
  rollback_owed := false;
  queue_credit := QUEUE;
  entry_credit := VERSIONS;
  store_seq := 7;
  probe_run := 0;
  taken := 0;
  drain_waited := 0;
  write_wait := 0;
  drain_wait := 0;
  read_wait := 0;
  line_wait := 0;
end;

invariant "queued write waits at most WRITE_BOUND cycles"
  write_wait <= WRITE_BOUND;

invariant "drainable version waits at most DRAIN_BOUND cycles for the port"
  drain_wait <= DRAIN_BOUND;

invariant "drain read waits at most READ_BOUND cycles for the port"
  read_wait <= READ_BOUND;

invariant "line waits at most LINE_BOUND cycles for its two drain reads"
  line_wait <= LINE_BOUND;

invariant "credits match the queue and table"
  queue_credit + credit_owed + (queue_valid ? 1 : 0) + (input_store_valid ? 1 : 0) = QUEUE
  & entry_credit + free_owed + count + (input_store_valid ? 1 : 0) = VERSIONS;
