-- Drain arbiter, column stages and drain output stage, cycle by cycle

const
  SLICES: 3;
  COLUMNS: 2;
  WORDS: 2;
  PAIRS: 2;
  BLOCKS: 3;
  MAX_RELEASE_LAG: 3;

  -- Codeword 1 sends new data ahead of C and a retransmission of C after
  -- it. The release run sends C alone and allows one RELEASE.
  PAIR_ONE_NEW_DATA: true;
  SCRIPT_LENGTH: 6;
  MAX_RELEASES: 0;

  -- rules of the arbiter, each of which a variant can turn off
  ISSUED_FREES_BLOCKS: true;
  READY_BEHIND_KEEPS_AGE: true;

type
  slice_t: 0..SLICES-1;
  column_t: 0..COLUMNS-1;
  pair_t: 0..PAIRS-1;
  block_t: 0..BLOCKS-1;
  script_t: 0..SCRIPT_LENGTH;
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  entry_t: 0..1;
  entry_count_t: 0..2;
  end_count_t: 0..2;
  lag_t: 0..MAX_RELEASE_LAG;
  release_count_t: 0..MAX_RELEASES;

  -- Beat of the column chain or the output stage. The block is the
  -- model's own tag, which the hardware does not carry.
  beat_t: record
    invalidate: boolean;
    pair: pair_t;
    slice: slice_t;
    block: block_t;
    word: word_t;
    last: boolean;
    abandon: boolean;
  end;

  -- two-entry elastic stage, oldest entry first
  stage_t: record
    count: entry_count_t;
    entry: array [entry_t] of beat_t;
  end;

  slice_state_t: enum { S_FREE, S_CLEAR, S_COMBINE, S_DONE };
  slice_record_t: record
    status: slice_state_t;
    sent: word_count_t;
    release_pending: boolean;
  end;

  -- a column's drain state for one of its slices
  collect_t: record
    started: boolean;
    ended: boolean;
    armed: boolean;
  end;

  block_state_t: enum { B_WAITING, B_IN_SLICE, B_ENDED, B_DROPPED };
  invalidate_state_t: enum { I_NONE, I_PENDING, I_SENT };
  request_state_t: enum { R_NONE, R_WAITING, R_SENT };

  event_kind_t: enum { E_NONE, E_ASSIGN, E_INVALIDATE, E_REQUEST, E_DONE, E_DONE_TWO,
                       E_FREE, E_RELEASE, E_STALL };
  event_t: record
    kind: event_kind_t;
    slice: slice_t;
    other: slice_t;
    lag: lag_t;
  end;

var
  -- scripts and the blocks as the store must see them
  position: script_t;
  block_state: array [block_t] of block_state_t;
  block_slice: array [block_t] of slice_t;
  block_released: array [block_t] of boolean;
  invalidate_state: array [pair_t] of invalidate_state_t;
  port_open: boolean;
  port_block: block_t;
  port_next: word_t;
  seen_older: array [slice_t] of array [slice_t] of boolean;

  -- no more stalls, releases or idle cycles of the environment
  calm: boolean;

  -- release on its way to the arbiter
  releases: release_count_t;
  release_travel: boolean;
  release_slice: slice_t;
  release_lag: lag_t;

  slice: array [slice_t] of slice_record_t;

  -- allocator
  owned: array [slice_t] of boolean;
  draining: array [slice_t] of boolean;

  -- load path: the retransmission's request and the copy of the pending set
  request: request_state_t;
  request_hold: array [slice_t] of boolean;
  request_wait: boolean;
  load_pending: array [pair_t] of boolean;
  sent_back: boolean;
  sent_pair: pair_t;

  -- column stages
  chain: array [column_t] of stage_t;
  select_q: array [column_t] of array [slice_t] of boolean;
  wait_q: array [column_t] of array [slice_t] of boolean;
  ends_ahead: array [column_t] of end_count_t;
  collect: array [slice_t] of collect_t;

  -- drain arbiter
  invalidate_in: array [pair_t] of boolean;
  assigned_in: array [slice_t] of boolean;
  released_in: array [slice_t] of boolean;
  table: array [slice_t] of block_t;
  pending: array [pair_t] of boolean;
  issued: array [pair_t] of boolean;
  held_back: array [pair_t] of boolean;
  owed: array [slice_t] of boolean;
  behind: array [slice_t] of boolean;
  at_port: array [slice_t] of boolean;
  drained: array [slice_t] of boolean;
  done_before: array [slice_t] of boolean;
  older: array [slice_t] of array [slice_t] of boolean;
  current_valid: boolean;
  current_slice: slice_t;
  current_started: boolean;
  next_valid: boolean;
  next_slice: slice_t;
  output: stage_t;

-- Script
--
-- The allocator and the splitters start, in this order: block A (0) of
-- pair 0, a new-data header of pair 0 (invalidate 0) and its block B (1),
-- a new-data header of pair 1 (invalidate 1), its block C (2), and a
-- retransmission of C, whose load request waits for C's slice. The
-- retransmission's own slice and drain are left out. Without new data on
-- pair 1 the script is A, invalidate 0, B and C.
function item_invalidate(p: script_t): boolean;
begin
  return p = 1 | (PAIR_ONE_NEW_DATA & p = 3);
end;

function item_request(p: script_t): boolean;
begin
  return PAIR_ONE_NEW_DATA & p = 5;
end;

function item_pair(p: script_t): pair_t;
begin
  if p = 1 then return 0; else return 1; end;
end;

function item_block(p: script_t): block_t;
begin
  switch p
  case 0: return 0;
  case 2: return 1;
  else return 2;
  end;
end;

function block_pair(b: block_t): pair_t;
begin
  if b <= 1 then return 0; else return 1; end;
end;

function after_invalidate(b: block_t): boolean;
begin
  return b = 1 | (PAIR_ONE_NEW_DATA & b = 2);
end;

-- the retransmission waits for C's slice
function waited_for(s: slice_t): boolean;
begin
  return PAIR_ONE_NEW_DATA & table[s] = 2;
end;

function column_of(s: slice_t): column_t;
begin
  return s % COLUMNS;
end;

function same_column(s: slice_t; u: slice_t): boolean;
begin
  return s != u & column_of(s) = column_of(u);
end;

-- Stages
procedure pop_beat(var stage: stage_t);
begin
  assert stage.count > 0 "pop of an empty stage";
  if stage.count = 2 then stage.entry[0] := stage.entry[1]; end;
  stage.count := stage.count - 1;
  undefine stage.entry[stage.count];
end;

procedure push_beat(var stage: stage_t; b: beat_t);
begin
  assert stage.count < 2 "push into a full stage";
  stage.entry[stage.count] := b;
  stage.count := stage.count + 1;
end;

function stage_holds(stage: stage_t; b: block_t): boolean;
begin
  return exists e: entry_t do
    e < stage.count & !stage.entry[e].invalidate & stage.entry[e].block = b
  end;
end;

function beats_left(b: block_t): boolean;
begin
  return stage_holds(output, b) | exists c: column_t do stage_holds(chain[c], b) end;
end;

function named(s: slice_t): boolean;
begin
  return (current_valid & current_slice = s) | (next_valid & next_slice = s);
end;

function open_pair(p: pair_t): boolean;
begin
  return pending[p] & !issued[p];
end;

-- a block started now waits for its pair's invalidate
function holds_blocks(p: pair_t): boolean;
begin
  if ISSUED_FREES_BLOCKS then return open_pair(p); end;
  return pending[p];
end;

-- A block that became done earlier may be passed only when it is released,
-- or when it follows an invalidate that an older block of its pair still
-- holds back.
function may_be_passed(s: slice_t): boolean;
var b: block_t; p: pair_t;
begin
  b := table[s];
  p := block_pair(b);
  return block_released[b]
       | (after_invalidate(b) & invalidate_state[p] = I_PENDING
          & pending[p] & !issued[p] & held_back[p]);
end;

-- The slice that the retransmission waits for frees when the decoder's
-- last read has come and its drain has left it, or after a release. The
-- other slices free as their drain leaves them, since nothing waits for them.
function free_ready(s: slice_t): boolean;
begin
  return ((slice[s].status = S_DONE & slice[s].sent = WORDS & !slice[s].release_pending)
          | (slice[s].status = S_CLEAR & !(release_travel & release_slice = s)))
       & waited_for(s);
end;

function finished(): boolean;
begin
  return position = SCRIPT_LENGTH
       & (forall b: block_t do block_state[b] = B_ENDED | block_state[b] = B_DROPPED end)
       & (forall p: pair_t do invalidate_state[p] != I_PENDING end)
       & (PAIR_ONE_NEW_DATA -> request = R_SENT)
       & (forall s: slice_t do slice[s].status = S_FREE & !owned[s] end)
       & output.count = 0 & (forall c: column_t do chain[c].count = 0 end)
       & !current_valid & !next_valid;
end;

-- One clock cycle of the drain path. The event is what the allocator, the
-- splitters, the slices and the decoder do in this cycle, and ready is
-- drain_ready at the port.
procedure cycle(ready: boolean; e: event_t);
var
  -- slices
  release_here: array [slice_t] of boolean;
  slice_open: array [slice_t] of boolean;
  slice_valid: array [slice_t] of boolean;
  slice_last: array [slice_t] of boolean;
  done: array [slice_t] of boolean;

  -- arbiter
  released: array [slice_t] of boolean;
  in_drain: array [slice_t] of boolean;
  ready_pairs: array [pair_t] of boolean;
  any_ready: boolean;
  lowest: pair_t;
  out_valid: boolean;
  port: beat_t;
  sent: boolean;
  invalidate_done: boolean;
  sent_block_last: boolean;
  column_valid: boolean;
  arriving: beat_t;
  out_ready: boolean;
  inval_push: boolean;
  issue: boolean;
  column_ready: boolean;
  arrived: boolean;
  chain_end: boolean;
  word_valid: boolean;
  ended: array [slice_t] of boolean;
  dropped: array [slice_t] of boolean;
  holding: array [pair_t] of boolean;
  rise: array [slice_t] of boolean;
  waiting: array [slice_t] of boolean;
  candidate: array [slice_t] of boolean;
  oldest: array [slice_t] of boolean;
  chosen: slice_t;
  pick: boolean;
  select: array [slice_t] of boolean;
  select_wait: array [slice_t] of boolean;
  b: beat_t;
  p: pair_t;

  -- columns
  collect_ready: array [column_t] of boolean;
  active: array [slice_t] of boolean;
  take: array [slice_t] of boolean;
  abandon: array [slice_t] of boolean;
  ending: array [slice_t] of boolean;
  local_first: array [column_t] of boolean;
  local_valid: array [column_t] of boolean;
  local_beat: array [column_t] of beat_t;
  west_valid: array [column_t] of boolean;
  west_ready: array [column_t] of boolean;
  west_end: array [column_t] of boolean;
  collect_valid: array [column_t] of boolean;
  collect_beat: array [column_t] of beat_t;
  chain_pop: array [column_t] of boolean;
  select_in: array [column_t] of array [slice_t] of boolean;
  wait_in: array [column_t] of array [slice_t] of boolean;
  local_select: array [slice_t] of boolean;
  new_collect: collect_t;

  new_older: array [slice_t] of array [slice_t] of boolean;
  x: slice_t;
  a: block_t;
  label: slice_t;
begin
  -- Released block
  if e.kind = E_RELEASE then block_released[table[e.slice]] := true; end;

  -- Slice ports
  for s: slice_t do
    release_here[s] := e.kind = E_RELEASE & e.slice = s;
    slice_open[s] := slice[s].sent > 0 & slice[s].sent < WORDS;
    slice_valid[s] := slice[s].status = S_DONE & slice[s].sent < WORDS
                    & !(release_here[s] & !slice_open[s])
                    & !(e.kind = E_STALL & e.slice = s);
    slice_last[s] := slice[s].sent = WORDS - 1;
    done[s] := slice[s].status = S_DONE;
    released[s] := released_in[s] | (release_here[s] & e.lag = 0);
  end;

  -- Arbiter: pending invalidates and the output stage
  for q: pair_t do
    ready_pairs[q] := open_pair(q) & !held_back[q];
  end;
  any_ready := exists q: pair_t do ready_pairs[q] end;
  lowest := 0;
  for q := PAIRS - 1 to 0 by -1 do
    if ready_pairs[q] then lowest := q; end;
  end;

  out_valid := output.count > 0;
  undefine port;
  if out_valid then port := output.entry[0]; end;
  sent := out_valid & ready;
  invalidate_done := sent & port.invalidate;
  sent_block_last := sent & !port.invalidate & port.last;

  column_valid := chain[COLUMNS - 1].count > 0;
  undefine arriving;
  if column_valid then arriving := chain[COLUMNS - 1].entry[0]; end;
  out_ready := output.count < 2;
  inval_push := any_ready & (!current_valid | !current_started);
  issue := inval_push & out_ready;
  column_ready := (column_valid & arriving.abandon) | (out_ready & !inval_push);
  arrived := column_valid & column_ready;
  chain_end := arrived & arriving.last;
  word_valid := column_valid & !arriving.abandon;

  for s: slice_t do
    in_drain[s] := named(s) | at_port[s];
    dropped[s] := (owed[s] | assigned_in[s]) & released[s] & !in_drain[s];
    ended[s] := (sent_block_last & port.slice = s)
              | (chain_end & arriving.abandon & current_slice = s);
  end;

  -- Invalidates that no older block of their pair holds back
  for q: pair_t do holding[q] := false; end;
  for s: slice_t do
    if owed[s] | assigned_in[s] then
      p := block_pair(table[s]);
      if (owed[s] & !behind[s]) | (assigned_in[s] & !holds_blocks(p)) then
        holding[p] := true;
      end;
    end;
  end;

  -- Age order of done blocks
  for s: slice_t do
    rise[s] := done[s] & !done_before[s];
    waiting[s] := done_before[s] & owed[s];
    candidate[s] := false;
    if waiting[s] & !released[s] & !in_drain[s] then
      p := block_pair(table[s]);
      candidate[s] := !behind[s] | (READY_BEHIND_KEEPS_AGE & ready_pairs[p]);
    end;
  end;
  for s: slice_t do
    oldest[s] := candidate[s] & !(exists i: slice_t do candidate[i] & older[i][s] end);
  end;
  chosen := 0;
  for s := SLICES - 1 to 0 by -1 do
    if oldest[s] then chosen := s; end;
  end;
  pick := (exists s: slice_t do candidate[s] end) & !next_valid;
  if pick then assert oldest[chosen] "arbiter named a block that is not the oldest candidate"; end;

  for s: slice_t do
    select[s] := named(s);
    select_wait[s] := next_valid & next_slice = s & column_of(current_slice) <= column_of(s);
  end;

  -- Columns, east first, since a column's ready goes west
  for c := COLUMNS - 1 to 0 by -1 do
    collect_ready[c] := chain[c].count < 2;
    for s: slice_t do
      if c = COLUMNS - 1 then
        select_in[c][s] := select[s];
        wait_in[c][s] := select_wait[s];
      elsif column_of(s) <= c then
        select_in[c][s] := select_q[c + 1][s];
        wait_in[c][s] := wait_q[c + 1][s];
      else
        select_in[c][s] := false;
        wait_in[c][s] := false;
      end;
    end;
    local_first[c] := false;
    local_valid[c] := false;
    undefine local_beat[c];
    for s: slice_t do
      if column_of(s) = c then
        local_select[s] := select_q[c][s];
        active[s] := collect[s].armed
                   & !(wait_q[c][s] & ends_ahead[c] = 0
                       & !(exists u: slice_t do same_column(s, u) & collect[u].ended end));
        take[s] := slice_valid[s] & active[s] & collect_ready[c];
        abandon[s] := active[s] & !collect[s].started & !done[s] & !slice_valid[s];
        ending[s] := collect_ready[c] & ((take[s] & slice_last[s]) | abandon[s]);
        if active[s] then
          assert !local_first[c] "two slices of one column active";
          local_first[c] := true;
          local_valid[c] := slice_valid[s] | abandon[s];
          undefine b;
          b.invalidate := false;
          b.slice := s;
          b.block := table[s];
          b.abandon := abandon[s];
          b.last := abandon[s] | slice_last[s];
          if slice_valid[s] then b.word := slice[s].sent; end;
          local_beat[c] := b;
        end;
      end;
    end;
    if c = 0 then
      west_valid[c] := false;
    else
      west_valid[c] := chain[c - 1].count > 0;
    end;
    west_ready[c] := collect_ready[c] & !local_first[c];
    west_end[c] := false;
    if west_valid[c] & west_ready[c] then west_end[c] := chain[c - 1].entry[0].last; end;
    undefine collect_beat[c];
    if local_first[c] then
      collect_valid[c] := local_valid[c];
      if local_valid[c] then collect_beat[c] := local_beat[c]; end;
    else
      collect_valid[c] := west_valid[c];
      if west_valid[c] then collect_beat[c] := chain[c - 1].entry[0]; end;
    end;
  end;
  for c: column_t do
    if c = COLUMNS - 1 then
      chain_pop[c] := arrived;
    else
      chain_pop[c] := chain[c].count > 0 & west_ready[c + 1];
    end;
  end;

  -- Messages at the port, in the order that the store must see
  if sent then
    if port.invalidate then
      p := port.pair;
      if port_open then error "invalidate inside a block message"; end;
      if invalidate_state[p] != I_PENDING then error "invalidate sent twice"; end;
      for o: block_t do
        if block_pair(o) = p & !after_invalidate(o)
         & block_state[o] != B_ENDED & block_state[o] != B_DROPPED then
          error "invalidate ahead of an older block of its pair";
        end;
      end;
      invalidate_state[p] := I_SENT;
    else
      if block_slice[port.block] != port.slice | block_state[port.block] != B_IN_SLICE then
        error "beat sent with the fields of another block";
      end;
      if after_invalidate(port.block) & invalidate_state[block_pair(port.block)] != I_SENT then
        error "block ahead of the invalidate of its pair";
      end;
      if port_open then
        if port.block != port_block then error "two block messages interleaved"; end;
        if port.word != port_next then error "words of a block out of order"; end;
      else
        if port.word != 0 then error "block message without its first word"; end;
        port_block := port.block;
      end;
      if port.last then
        if port.word != WORDS - 1 then error "block message ended early"; end;
        port_open := false;
        undefine port_block;
        undefine port_next;
        block_state[port.block] := B_ENDED;
      else
        port_open := true;
        port_next := port.word + 1;
      end;
    end;
  end;

  if arrived then
    if !current_valid then error "beat from the columns with no block named"; end;
    if arriving.block != table[current_slice] then error "beat arrived for a block that is not current"; end;
  end;

  -- Order of naming: every block that became done earlier is named first
  if pick then
    for s: slice_t do
      if s != chosen & seen_older[s][chosen] & waiting[s] & !in_drain[s] & !may_be_passed(s) then
        error "block named ahead of a block that became done earlier";
      end;
    end;
  end;

  -- Load request of the retransmission
  if request = R_WAITING & !(exists s: slice_t do request_hold[s] end) & !request_wait then
    if block_state[2] = B_IN_SLICE then
      error "load request ahead of the drain of the earlier transmission";
    end;
    if invalidate_state[1] != I_SENT then error "load request ahead of the invalidate"; end;
    request := R_SENT;
    undefine request_hold;
    undefine request_wait;
  end;
  if request = R_WAITING then
    for s: slice_t do request_hold[s] := request_hold[s] & owned[s]; end;
    if sent_back & sent_pair = 1 then request_wait := false; end;
  end;

  -- Allocator: ownership until drained, then until the slice is free
  for s: slice_t do
    if drained[s] then
      if !draining[s] then error "drained for a slice that is not draining"; end;
      if block_state[table[s]] = B_IN_SLICE then
        if !block_released[table[s]] then error "drained before the message ended"; end;
        if (port_open & port_block = table[s]) then error "drained in the middle of a message"; end;
        block_state[table[s]] := B_DROPPED;
      end;
      if beats_left(table[s]) | named(s) | at_port[s] then
        error "drained while beats of the block are in flight";
      end;
      draining[s] := false;
    end;
    if owned[s] & slice[s].status = S_FREE & !draining[s] then
      if beats_left(table[s]) | named(s) | at_port[s] | owed[s] then
        error "slice given back while its block is in the drain";
      end;
      owned[s] := false;
      undefine table[s];
    end;
  end;

  -- Arbiter registers
  for q: pair_t do
    if invalidate_in[q] then
      pending[q] := true;
    elsif invalidate_done & port.pair = q then
      pending[q] := false;
    end;
    if invalidate_done & port.pair = q then
      issued[q] := false;
    elsif issue & lowest = q then
      issued[q] := true;
    end;
    held_back[q] := holding[q];
  end;

  for s: slice_t do
    if assigned_in[s] then
      p := block_pair(table[s]);
      if ISSUED_FREES_BLOCKS then
        behind[s] := open_pair(p) & !(issue & lowest = p);
      else
        behind[s] := pending[p] & !(invalidate_done & port.pair = p);
      end;
    elsif owed[s] then
      p := block_pair(table[s]);
      if ISSUED_FREES_BLOCKS & issue & lowest = p then behind[s] := false; end;
      if !ISSUED_FREES_BLOCKS & invalidate_done & port.pair = p then behind[s] := false; end;
    end;
    owed[s] := (owed[s] | assigned_in[s]) & !ended[s] & !dropped[s];
    if !owed[s] then behind[s] := false; end;
    at_port[s] := (at_port[s] | (chain_end & !arriving.abandon & current_slice = s))
                & !(sent_block_last & port.slice = s);
    drained[s] := ended[s] | dropped[s];
  end;

  -- Age matrix, and the model's own record of which block became done first
  new_older := older;
  for i: slice_t do
    for j: slice_t do
      if i != j then
        if rise[j] then
          new_older[i][j] := waiting[i] | (rise[i] & i < j);
        elsif rise[i] then
          new_older[i][j] := false;
        end;
      end;
    end;
  end;
  for j: slice_t do
    if rise[j] then
      for i: slice_t do
        if i != j then
          seen_older[i][j] := waiting[i] & !in_drain[i];
          seen_older[j][i] := false;
        end;
      end;
    end;
  end;
  for s: slice_t do
    done_before[s] := done[s];
  end;
  older := new_older;

  -- Named blocks
  -- A word that arrives takes the fields of the block named before the edge.
  undefine label;
  if current_valid then label := current_slice; end;
  if !current_valid | (chain_end & !next_valid) then
    current_valid := pick;
    current_slice := chosen;
    current_started := false;
  elsif chain_end then
    current_slice := next_slice;
    current_started := false;
    next_valid := false;
  else
    current_started := current_started | (arrived & !arriving.abandon);
    if pick then
      next_valid := true;
      next_slice := chosen;
    end;
  end;
  if !current_valid then
    undefine current_slice;
    current_started := false;
  end;
  if !next_valid then undefine next_slice; end;

  -- Entries that no longer matter are cleared, so that equal states compare equal
  for s: slice_t do
    if !(done_before[s] & owed[s]) then
      for i: slice_t do
        older[s][i] := false;
        older[i][s] := false;
      end;
    end;
    if !(done_before[s] & owed[s]) | in_drain[s] | named(s) | at_port[s] then
      for i: slice_t do
        seen_older[s][i] := false;
        seen_older[i][s] := false;
      end;
    end;
  end;

  -- Output stage
  if sent then pop_beat(output); end;
  if inval_push & out_ready then
    undefine b;
    b.invalidate := true;
    b.pair := lowest;
    b.last := true;
    b.abandon := false;
    push_beat(output, b);
  elsif word_valid & out_ready then
    b := arriving;
    b.slice := label;
    push_beat(output, b);
  end;

  -- Column stages and their per-slice state
  for c: column_t do
    if chain_pop[c] then pop_beat(chain[c]); end;
    if collect_valid[c] & collect_ready[c] then push_beat(chain[c], collect_beat[c]); end;
  end;
  for s: slice_t do
    new_collect := collect[s];
    if !local_select[s] then
      new_collect.started := false;
      new_collect.ended := false;
    else
      if collect_ready[column_of(s)] then
        new_collect.started := collect[s].started | take[s];
        new_collect.ended := collect[s].ended | ending[s];
      end;
    end;
    new_collect.armed := select_in[column_of(s)][s]
                       & !(local_select[s] & (collect[s].ended | ending[s]));
    collect[s] := new_collect;
  end;
  -- Ends passed of the west messages still named at each column
  for c: column_t do
    if west_end[c] then ends_ahead[c] := ends_ahead[c] + 1; end;
    for u: slice_t do
      if column_of(u) < c & select_q[c][u] & !select_in[c][u] then
        ends_ahead[c] := ends_ahead[c] - 1;
      end;
    end;
  end;
  for c: column_t do
    for s: slice_t do
      select_q[c][s] := select_in[c][s];
      wait_q[c][s] := wait_in[c][s];
    end;
  end;

  -- Slices
  for s: slice_t do
    if take[s] then slice[s].sent := slice[s].sent + 1; end;
    if release_here[s] then
      if slice_open[s] then
        slice[s].release_pending := true;
      else
        slice[s].status := S_CLEAR;
      end;
    elsif slice[s].status = S_DONE & slice[s].release_pending & slice[s].sent = WORDS then
      slice[s].status := S_CLEAR;
    elsif slice[s].status = S_DONE & slice[s].sent = WORDS & !waited_for(s) then
      slice[s].status := S_FREE;
      slice[s].sent := 0;
    elsif slice[s].status = S_CLEAR & !waited_for(s) & !(release_travel & release_slice = s) then
      slice[s].status := S_FREE;
    end;
    if slice[s].status = S_CLEAR then
      slice[s].sent := 0;
      slice[s].release_pending := false;
    end;
  end;

  -- Load path: the pending set as the splitters see it
  for q: pair_t do
    if sent_back & sent_pair = q then load_pending[q] := false; end;
  end;
  sent_back := invalidate_done;
  if invalidate_done then sent_pair := port.pair; else undefine sent_pair; end;

  -- Events of the cycle
  for s: slice_t do assigned_in[s] := false; released_in[s] := false; end;
  for q: pair_t do invalidate_in[q] := false; end;
  if release_travel then
    if release_lag = 1 then
      released_in[release_slice] := true;
      release_travel := false;
      undefine release_slice;
      undefine release_lag;
    else
      release_lag := release_lag - 1;
    end;
  end;

  switch e.kind
  case E_ASSIGN:
    x := e.slice;
    a := item_block(position);
    table[x] := a;
    assigned_in[x] := true;
    owned[x] := true;
    draining[x] := true;
    slice[x].status := S_COMBINE;
    block_state[a] := B_IN_SLICE;
    block_slice[a] := x;
    position := position + 1;
  case E_REQUEST:
    request := R_WAITING;
    for s: slice_t do
      request_hold[s] := false;
      if owned[s] then request_hold[s] := table[s] = 2; end;
    end;
    request_wait := load_pending[1];
    position := position + 1;
  case E_INVALIDATE:
    p := item_pair(position);
    invalidate_in[p] := true;
    load_pending[p] := true;
    invalidate_state[p] := I_PENDING;
    position := position + 1;
  case E_DONE:
    slice[e.slice].status := S_DONE;
  case E_DONE_TWO:
    slice[e.slice].status := S_DONE;
    slice[e.other].status := S_DONE;
  case E_FREE:
    slice[e.slice].status := S_FREE;
    slice[e.slice].sent := 0;
    slice[e.slice].release_pending := false;
  case E_RELEASE:
    releases := releases + 1;
    if e.lag = 1 then
      released_in[e.slice] := true;
    elsif e.lag > 1 then
      release_travel := true;
      release_slice := e.slice;
      release_lag := e.lag - 1;
    end;
  else
  end;
end;

procedure initialise();
begin
  calm := false;
  position := 0;
  for a: block_t do
    block_state[a] := B_WAITING;
    undefine block_slice[a];
    block_released[a] := false;
  end;
  for q: pair_t do
    invalidate_state[q] := I_NONE;
    load_pending[q] := false;
    invalidate_in[q] := false;
    pending[q] := false;
    issued[q] := false;
    held_back[q] := false;
  end;
  port_open := false;
  undefine port_block;
  undefine port_next;
  releases := 0;
  release_travel := false;
  undefine release_slice;
  undefine release_lag;
  request := R_NONE;
  undefine request_hold;
  undefine request_wait;
  sent_back := false;
  undefine sent_pair;
  for c: column_t do
    chain[c].count := 0;
    undefine chain[c].entry;
    ends_ahead[c] := 0;
    for s: slice_t do
      select_q[c][s] := false;
      wait_q[c][s] := false;
    end;
  end;
  for s: slice_t do
    slice[s].status := S_FREE;
    slice[s].sent := 0;
    slice[s].release_pending := false;
    owned[s] := false;
    draining[s] := false;
    collect[s].started := false;
    collect[s].ended := false;
    collect[s].armed := false;
    assigned_in[s] := false;
    released_in[s] := false;
    undefine table[s];
    owed[s] := false;
    behind[s] := false;
    at_port[s] := false;
    drained[s] := false;
    done_before[s] := false;
    for i: slice_t do
      older[s][i] := false;
      seen_older[s][i] := false;
    end;
  end;
  current_valid := false;
  undefine current_slice;
  current_started := false;
  next_valid := false;
  undefine next_slice;
  output.count := 0;
  undefine output.entry;
end;

startstate "idle"
begin
  initialise();
end;

-- Calm mode
-- From any state the environment may stop stalling and releasing. The
-- port's drain_ready then stays high and every event comes as early as it
-- can, one a cycle, so the cycles are deterministic. A calm cycle that
-- leaves the state as it was is a deadlock, which the verifier reports
-- when it runs with stuttering detection.
function calm_event(): event_t;
var e: event_t;
begin
  undefine e;
  e.kind := E_NONE;
  if position < SCRIPT_LENGTH then
    if item_invalidate(position) then
      e.kind := E_INVALIDATE;
      return e;
    elsif item_request(position) then
      e.kind := E_REQUEST;
      return e;
    else
      for s := SLICES - 1 to 0 by -1 do
        if slice[s].status = S_FREE & !owned[s] then
          e.kind := E_ASSIGN;
          e.slice := s;
        end;
      end;
      if e.kind = E_ASSIGN then return e; end;
    end;
  end;
  for s := SLICES - 1 to 0 by -1 do
    if slice[s].status = S_COMBINE then
      e.kind := E_DONE;
      e.slice := s;
    end;
  end;
  if e.kind = E_DONE then return e; end;
  for s := SLICES - 1 to 0 by -1 do
    if free_ready(s) then
      e.kind := E_FREE;
      e.slice := s;
    end;
  end;
  return e;
end;

rule "calm"
  !calm
==>
begin
  calm := true;
end;

rule "calm cycle"
  calm & !finished()
==>
begin
  cycle(true, calm_event());
end;

rule "next run"
  calm & finished()
==>
begin
  initialise();
end;

-- drain_ready only matters while the output stage holds a beat
ruleset ready: boolean do

  rule "cycle"
    !calm & (ready -> output.count > 0)
  ==>
  var e: event_t;
  begin
    undefine e;
    e.kind := E_NONE;
    cycle(ready, e);
  end;

  ruleset s: slice_t do
    rule "block assigned"
      !calm & (ready -> output.count > 0)
      & position < SCRIPT_LENGTH & !item_invalidate(position) & !item_request(position)
      & slice[s].status = S_FREE & !owned[s]
    ==>
    var e: event_t;
    begin
      undefine e;
      e.kind := E_ASSIGN;
      e.slice := s;
      cycle(ready, e);
    end;
  end;

  rule "new-data header"
    !calm & (ready -> output.count > 0)
    & position < SCRIPT_LENGTH & item_invalidate(position)
  ==>
  var e: event_t;
  begin
    undefine e;
    e.kind := E_INVALIDATE;
    cycle(ready, e);
  end;

  rule "retransmission queued"
    !calm & (ready -> output.count > 0)
    & position < SCRIPT_LENGTH & item_request(position)
  ==>
  var e: event_t;
  begin
    undefine e;
    e.kind := E_REQUEST;
    cycle(ready, e);
  end;

  ruleset s: slice_t do
    rule "block done"
      !calm & (ready -> output.count > 0)
      & slice[s].status = S_COMBINE
    ==>
    var e: event_t;
    begin
      undefine e;
      e.kind := E_DONE;
      e.slice := s;
      cycle(ready, e);
    end;

    rule "slice free again"
      !calm & (ready -> output.count > 0) & free_ready(s)
    ==>
    var e: event_t;
    begin
      undefine e;
      e.kind := E_FREE;
      e.slice := s;
      cycle(ready, e);
    end;

    -- a decoder read takes the bank that the drain wanted
    rule "drain read waits"
      !calm & (ready -> output.count > 0)
      & slice[s].status = S_DONE & slice[s].sent < WORDS & collect[s].armed
    ==>
    var e: event_t;
    begin
      undefine e;
      e.kind := E_STALL;
      e.slice := s;
      cycle(ready, e);
    end;

    -- RELEASE reaches a slice of the west column three cycles before the
    -- arbiter, and one of the east column in the same cycle
    rule "forced release"
      !calm & (ready -> output.count > 0)
      & releases < MAX_RELEASES
      & (slice[s].status = S_COMBINE | slice[s].status = S_DONE)
      & !slice[s].release_pending
    ==>
    var e: event_t;
    begin
      undefine e;
      e.kind := E_RELEASE;
      e.slice := s;
      e.lag := (COLUMNS - 1 - column_of(s)) * MAX_RELEASE_LAG;
      cycle(ready, e);
    end;
  end;

  ruleset s: slice_t; u: slice_t do
    rule "two blocks done together"
      !calm & (ready -> output.count > 0) & s < u
      & slice[s].status = S_COMBINE & slice[u].status = S_COMBINE
    ==>
    var e: event_t;
    begin
      undefine e;
      e.kind := E_DONE_TWO;
      e.slice := s;
      e.other := u;
      cycle(ready, e);
    end;
  end;

end;

-- Properties
invariant "a slice holds one block"
  forall a: block_t do
    block_state[a] = B_IN_SLICE -> owned[block_slice[a]] & table[block_slice[a]] = a
  end;

cover "two invalidates in the output stage"
  output.count = 2 & output.entry[0].invalidate & output.entry[1].invalidate;
cover "next block named in a column west of the current one"
  current_valid & next_valid & column_of(next_slice) < column_of(current_slice);
cover "next block named in a column east of the current one"
  current_valid & next_valid & column_of(next_slice) > column_of(current_slice);
cover "next block named in the column of the current one"
  current_valid & next_valid & column_of(next_slice) = column_of(current_slice);
cover "block named while its invalidate waits in the output stage"
  exists s: slice_t do
    named(s) & !isundefined(table[s]) & after_invalidate(table[s])
    & pending[block_pair(table[s])] & issued[block_pair(table[s])]
  end;
cover "block passed by a younger one while its invalidate is held back"
  exists s: slice_t do exists t: slice_t do
    named(s) & done_before[t] & owed[t] & !named(t) & older[t][s]
  end end;
cover "next block waits at a column that the current message's end has passed"
  exists s: slice_t do wait_q[column_of(s)][s] & ends_ahead[column_of(s)] > 0 end;
cover "abandon beat at the arbiter"
  chain[COLUMNS - 1].count > 0 & chain[COLUMNS - 1].entry[0].abandon;
cover "load request held by a message at the port"
  request = R_WAITING & exists s: slice_t do request_hold[s] & at_port[s] end;
