-- Bank read-modify-write pipeline of one slice, cycle by cycle

-- Size
--
-- The run script rewrites this block for the aligned burst (eight rows,
-- eight banks, 16-lane words), so keep one constant a line.
const
  ROWS: 2;
  BANKS: 2;
  BANK_WORDS: 3;
  LANES: 2;
  BUFFERS: 2;
  QUEUE_DEPTH: 2;
  LOAD_SLOTS: 2;
  DIRECT_DEPTH: 2;
  DIRECT_WAIT_LIMIT: 40;
  COMBINE_CYCLES: 1;
  MAX_ROW_LLRS: 10;
  MAX_LOAD_WORDS: 5;
  SCENARIO_FIRST: 0;
  SCENARIO_LAST: 7;
  ENVIRONMENT_STALLS: true;
  TRACK_WINDOW: false;

  -- rules of the design, each of which a variant can turn off
  HAZARD_HOLD: true;
  ROW_PRIORITY: true;
  DIRECT_LOAD: true;
  SLOT_HAZARD_HOLD: true;
  SLOT_KEPT_UNTIL_READ: true;
  RESERVE_HOLDS_SLOT: true;
  RESERVE_NEEDS_FREE_SLOT: true;
  DIRECT_AVOIDS_FULL_SLOTS: true;

  -- an op reads its bank in the cycle after its grant and writes it back
  -- WRITE_DELAY cycles after the grant, 5 at 16 lanes and 6 at 8
  WRITE_DELAY: COMBINE_CYCLES + 4;
  STAGES: WRITE_DELAY - 1;

  WORDS: BANKS * BANK_WORDS;
  POSITIONS: WORDS * LANES;
  WINDOW: 16;

  -- contribution bits kept beside every soft bit, one for the prior and one
  -- for each pass of the rows over the buffer
  FROM_PRIOR: 1;
  FROM_PASS0: 2;
  FROM_PASS1: 4;
  FROM_PASS2: 8;
  FROM_PASS3: 16;
  FROM_PASS4: 32;
  CONTRIBUTIONS: 6;

type
  row_t: 0..ROWS-1;
  buffer_t: 0..BUFFERS-1;
  bank_t: 0..BANKS-1;
  address_t: 0..BANK_WORDS-1;
  word_t: 0..WORDS-1;
  lane_t: 0..LANES-1;
  slot_t: 0..LOAD_SLOTS-1;
  direct_index_t: 0..DIRECT_DEPTH-1;
  direct_count_t: 0..DIRECT_DEPTH;
  direct_wait_t: 0..DIRECT_WAIT_LIMIT;
  depth_t: 0..QUEUE_DEPTH;
  index_t: 0..QUEUE_DEPTH-1;
  llr_count_t: 0..MAX_ROW_LLRS;
  load_count_t: 0..MAX_LOAD_WORDS;
  wide_t: 0..65535;
  code_t: -7..7;
  ghost_t: 0..63;
  window_count_t: 0..WINDOW;

  soft_t: record
    code: code_t;
    ghost: ghost_t;
  end;

  word_data_t: array [lane_t] of soft_t;

  -- coalescer buffer, one row's 16-LLR word under construction
  buffer_state_t: enum { BUF_FREE, BUF_FILLING, BUF_QUEUED, BUF_COMBINING };
  coalescer_t: record
    status: buffer_state_t;
    word: word_t;
    mask: array [lane_t] of boolean;
    data: word_data_t;
  end;

  -- prior word from the load port that needs a read-modify-write; a taken
  -- slot still holds its word until the op reads it in the next cycle
  slot_state_t: enum { SLOT_FREE, SLOT_FULL, SLOT_TAKEN };
  load_slot_t: record
    status: slot_state_t;
    word: word_t;
    data: word_data_t;
  end;

  -- prior word on the direct path, in its queue or decided for a plain write
  direct_word_t: record
    word: word_t;
    data: word_data_t;
  end;

  direct_command_t: record
    valid: boolean;
    word: word_t;
    data: word_data_t;
  end;

  -- a bank queue entry points to a coalescer buffer, never a copy of the word
  entry_t: record
    row: row_t;
    buffer: buffer_t;
    address: address_t;
    direct: boolean;
  end;

  queue_t: record
    count: depth_t;
    entry: array [index_t] of entry_t;
  end;

  -- one op of the combiner, from its grant to its write-back
  source_t: enum { FROM_ROW, FROM_SLOT };
  stage_t: 1..WRITE_DELAY;
  op_t: record
    valid: boolean;
    combine: boolean;
    bank: bank_t;
    address: address_t;
    source: source_t;
    row: row_t;
    buffer: buffer_t;
    slot: slot_t;
    result: word_data_t;
  end;

  port_use_t: enum { PORT_IDLE, PORT_WRITE_BACK, PORT_DIRECT, PORT_READ };

  scenario_t: record
    number: wide_t;
    ncb: wide_t;
    k0: wide_t;
    row_length: llr_count_t;
    row_spacing: wide_t;
    ndi: boolean;
    wrap: boolean;
    load_first: wide_t;
    load_count: load_count_t;
  end;

var
  scenario: scenario_t;
  sram: array [bank_t] of array [address_t] of word_data_t;
  coalescer: array [row_t] of array [buffer_t] of coalescer_t;
  current: array [row_t] of buffer_t;
  load_slot: array [slot_t] of load_slot_t;
  direct_queue: array [direct_index_t] of direct_word_t;
  direct_count: direct_count_t;
  direct_command: direct_command_t;
  direct_wait: direct_wait_t;
  direct_writes: 0..MAX_LOAD_WORDS;
  load_end_beat: llr_count_t;
  lap: array [row_t] of boolean;
  queue: array [bank_t] of queue_t;
  pipe: array [stage_t] of op_t;
  next_read_bank: bank_t;
  beats: llr_count_t;
  load_beats: load_count_t;
  load_done: boolean;
  finished: boolean;
  history: array [0..WINDOW-1] of boolean;
  history_length: window_count_t;
  accept_min16: window_count_t;

-- Soft-bit arithmetic
--
-- Default quantizer: levels 0 2 6 12 24 40 64 96, thresholds 1 4 9 18 32 52 80.
function linear(code: code_t): wide_t;
var magnitude: 0..7;
begin
  if code < 0 then magnitude := -code; else magnitude := code; end;
  if magnitude = 0 then return 0;
  elsif magnitude = 1 then return 2;
  elsif magnitude = 2 then return 6;
  elsif magnitude = 3 then return 12;
  elsif magnitude = 4 then return 24;
  elsif magnitude = 5 then return 40;
  elsif magnitude = 6 then return 64;
  else return 96;
  end;
end;

function requantize(magnitude: wide_t): code_t;
begin
  if magnitude >= 80 then return 7;
  elsif magnitude >= 52 then return 6;
  elsif magnitude >= 32 then return 5;
  elsif magnitude >= 18 then return 4;
  elsif magnitude >= 9 then return 3;
  elsif magnitude >= 4 then return 2;
  elsif magnitude >= 1 then return 1;
  else return 0;
  end;
end;

function combine(a: code_t; b: code_t): code_t;
var pa: wide_t; pb: wide_t;
begin
  pa := 0; pb := 0;
  if a >= 0 then pa := pa + linear(a); else pb := pb + linear(a); end;
  if b >= 0 then pa := pa + linear(b); else pb := pb + linear(b); end;
  if pa >= pb then return requantize(pa - pb);
  else return -requantize(pb - pa);
  end;
end;

-- Contribution sets, one bit for each of prior, first pass and second pass
function has(set: ghost_t; bit: ghost_t): boolean;
begin
  return (set / bit) % 2 = 1;
end;

-- Address map: word w sits in bank (w + w div BANKS) mod BANKS
function bank_of(w: word_t): bank_t;
begin
  return (w + w / BANKS) % BANKS;
end;

function address_of(w: word_t): address_t;
begin
  return w / BANKS;
end;

function word_at(b: bank_t; a: address_t): word_t;
begin
  return a * BANKS + (b + BANKS - a % BANKS) % BANKS;
end;

function buffer_words(): wide_t;
begin
  return (scenario.ncb + LANES - 1) / LANES;
end;

-- Rate matching of row j, LLR i
function rank(j: row_t; i: wide_t): wide_t;
begin
  return scenario.k0 + j * scenario.row_spacing + i;
end;

function position(j: row_t; i: wide_t): wide_t;
begin
  return rank(j, i) % scenario.ncb;
end;

function pass_bit(j: row_t; i: wide_t): ghost_t;
var pass: wide_t;
begin
  pass := rank(j, i) / scenario.ncb;
  if pass = 0 then return FROM_PASS0;
  elsif pass = 1 then return FROM_PASS1;
  elsif pass = 2 then return FROM_PASS2;
  elsif pass = 3 then return FROM_PASS3;
  end;
  assert pass = 4 "more than five passes";
  return FROM_PASS4;
end;

-- Test values
--
-- Scenario 4 puts a strong negative prior and two strong positive LLRs on
-- position 0, and a weak mix on position 1, because those are the cases
-- where requantizing after every add makes the order visible.
function llr_code(j: row_t; i: wide_t): code_t;
begin
  if scenario.number = 4 then
    if i = 0 | i = 2 then return 7; end;
    if j = 0 then return 1; else return 2; end;
  end;
  if (j + i) % 3 = 0 then return -2; end;
  return 1 + (j + i) % 2;
end;

function prior_code(w: word_t; l: lane_t): code_t;
begin
  if scenario.number = 4 & w = 0 then
    if l = 0 then return -7; else return 1; end;
  end;
  if w * LANES + l >= scenario.ncb then return 0; end;
  return 3 - (w + l) % 3;
end;

function in_load_span(w: word_t): boolean;
var offset: wide_t;
begin
  offset := (w + buffer_words() - scenario.load_first) % buffer_words();
  return w < buffer_words() & offset < scenario.load_count;
end;

-- Scenarios
procedure set_scenario(number: wide_t);
begin
  scenario.number := number;
  scenario.load_first := 0;
  scenario.load_count := 0;
  scenario.ndi := true;

  -- new data, aligned rows, full words written without a read
  if number = 0 then
    scenario.ncb := 8; scenario.k0 := 0; scenario.row_length := 4;
  -- new data, the row boundary splits word 1 between the rows
  elsif number = 1 then
    scenario.ncb := 8; scenario.k0 := 0; scenario.row_length := 3;
  -- new data with wrap, Ncb not a multiple of the word
  elsif number = 2 then
    scenario.ncb := 7; scenario.k0 := 2; scenario.row_length := 5;
  -- retransmission, load of every word in any order against the LLRs
  elsif number = 3 then
    scenario.ncb := 8; scenario.k0 := 2; scenario.row_length := 3;
    scenario.ndi := false; scenario.load_first := 1; scenario.load_count := 4;
  -- retransmission with wrap, three contributions on positions 0 and 1
  elsif number = 4 then
    scenario.ncb := 6; scenario.k0 := 0; scenario.row_length := 4;
    scenario.ndi := false; scenario.load_first := 0; scenario.load_count := 3;
  -- retransmission answered by an empty load
  elsif number = 5 then
    scenario.ncb := 8; scenario.k0 := 1; scenario.row_length := 4;
    scenario.ndi := false;
  -- retransmission whose rows pass the buffer end twice, E/Qm = 2 Ncb: at
  -- beat 6 row 0 has written word 1, yet both rows' ranges from start word
  -- to frontier leave it out, so only the lap flag keeps it touched
  elsif number = 6 then
    scenario.ncb := 5; scenario.k0 := 4; scenario.row_length := 10;
    scenario.ndi := false; scenario.load_first := 0; scenario.load_count := 3;
  -- retransmission over six words: row 0 reaches words 3 and 4, row 1
  -- words 5 and 0, and the load sends words 0 to 4. Words 0, 3 and 4 share
  -- bank 0, so two of them can wait in the slots while the third, touched,
  -- heads the direct path.
  elsif number = 7 then
    scenario.ncb := 12; scenario.k0 := 6; scenario.row_length := 4;
    scenario.ndi := false; scenario.load_first := 0; scenario.load_count := 5;

  -- aligned burst: rows 64 words apart, all land in one bank together
  elsif number = 10 then
    scenario.ncb := POSITIONS; scenario.k0 := 0; scenario.row_length := MAX_ROW_LLRS;
  elsif number = 11 then
    scenario.ncb := POSITIONS; scenario.k0 := 0; scenario.row_length := MAX_ROW_LLRS;
    scenario.ndi := false;
  elsif number = 12 then
    scenario.ncb := POSITIONS; scenario.k0 := 0; scenario.row_length := MAX_ROW_LLRS;
    scenario.ndi := false; scenario.load_first := 0; scenario.load_count := MAX_LOAD_WORDS;
  else
    error "no such scenario";
  end;

  if number >= 10 then
    scenario.row_spacing := 64 * LANES;
  else
    scenario.row_spacing := scenario.row_length;
  end;
  scenario.wrap := ROWS * scenario.row_length > scenario.ncb;
  assert scenario.k0 + scenario.row_spacing * (ROWS - 1) + scenario.row_length <= 5 * scenario.ncb "too many passes";
  assert buffer_words() <= WORDS "buffer larger than the banks";
end;

-- Expected result of one position
function contributions(w: word_t; l: lane_t): ghost_t;
var bits: ghost_t; p: wide_t;
begin
  bits := 0;
  if in_load_span(w) then bits := bits + FROM_PRIOR; end;
  p := w * LANES + l;
  for j: row_t do
    for i := 0 to scenario.row_length - 1 do
      if position(j, i) = p then
        assert !has(bits, pass_bit(j, i)) "one pass reaches a position twice";
        bits := bits + pass_bit(j, i);
      end;
    end;
  end;
  return bits;
end;

function contribution_code(w: word_t; l: lane_t; bit: ghost_t): code_t;
var p: wide_t;
begin
  if bit = FROM_PRIOR then return prior_code(w, l); end;
  p := w * LANES + l;
  for j: row_t do
    for i := 0 to scenario.row_length - 1 do
      if position(j, i) = p & pass_bit(j, i) = bit then return llr_code(j, i); end;
    end;
  end;
  error "contribution not found";
  return 0;
end;

-- True when some order of the position's contributions gives code. The
-- search keeps, for every subset of the contributions, the codes that some
-- order of that subset reaches from the cleared value.
function contribution_weight(k: wide_t): ghost_t;
begin
  if k = 0 then return FROM_PRIOR;
  elsif k = 1 then return FROM_PASS0;
  elsif k = 2 then return FROM_PASS1;
  elsif k = 3 then return FROM_PASS2;
  elsif k = 4 then return FROM_PASS3;
  else return FROM_PASS4;
  end;
end;

function order_gives(w: word_t; l: lane_t; code: code_t): boolean;
var
  bits: ghost_t;
  value: array [0..CONTRIBUTIONS-1] of code_t;
  reach: array [ghost_t] of array [code_t] of boolean;
begin
  bits := contributions(w, l);
  for k := 0 to CONTRIBUTIONS - 1 do
    if has(bits, contribution_weight(k)) then
      value[k] := contribution_code(w, l, contribution_weight(k));
    else
      value[k] := 0;
    end;
  end;
  for subset: ghost_t do
    for c: code_t do reach[subset][c] := false; end;
  end;
  reach[0][0] := true;
  for subset: ghost_t do
    for c: code_t do
      if reach[subset][c] then
        for k := 0 to CONTRIBUTIONS - 1 do
          if has(bits, contribution_weight(k)) & !has(subset, contribution_weight(k)) then
            reach[subset + contribution_weight(k)][combine(c, value[k])] := true;
          end;
        end;
      end;
    end;
  end;
  return reach[bits][code];
end;

procedure check_buffer();
var w: word_t;
begin
  for b: bank_t do
    for a: address_t do
      w := word_at(b, a);
      for l: lane_t do
        if w >= buffer_words() then
          assert sram[b][a][l].code = 0 & sram[b][a][l].ghost = 0 "word past the buffer written";
        else
          assert sram[b][a][l].ghost = contributions(w, l) "contribution lost";
          assert order_gives(w, l, sram[b][a][l].code) "result that no order gives";
        end;
      end;
    end;
  end;
end;

-- Queues
procedure push(b: bank_t; e: entry_t);
begin
  assert queue[b].count < QUEUE_DEPTH "bank queue overflow";
  queue[b].entry[queue[b].count] := e;
  queue[b].count := queue[b].count + 1;
end;

procedure pop(b: bank_t);
begin
  for k: index_t do
    if k + 1 < queue[b].count then
      queue[b].entry[k] := queue[b].entry[k + 1];
    end;
  end;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].entry[queue[b].count];
end;

procedure free_buffer(j: row_t; k: buffer_t);
begin
  undefine coalescer[j][k];
  coalescer[j][k].status := BUF_FREE;
end;

procedure free_slot(s: slot_t);
begin
  undefine load_slot[s];
  load_slot[s].status := SLOT_FREE;
end;

procedure pop_direct();
begin
  for k: direct_index_t do
    if k + 1 < direct_count then
      direct_queue[k] := direct_queue[k + 1];
    end;
  end;
  direct_count := direct_count - 1;
  undefine direct_queue[direct_count];
end;

-- Tracker of the words that the LLRs have reached
--
-- A row's range runs from its start word to the word of its next LLR (the
-- rank register) inclusive, circularly once it has passed the buffer end,
-- and a row that has come round to its start word again has reached every
-- word. An LLR of the model reaches its coalescer in the beat that takes
-- it, so the frontier needs no margin past the rank register.
function start_word(j: row_t): word_t;
begin
  return position(j, 0) / LANES;
end;

function front_word(j: row_t): word_t;
begin
  return position(j, beats) / LANES;
end;

function front_wrapped(j: row_t): boolean;
begin
  return position(j, 0) + beats >= scenario.ncb;
end;

procedure update_laps();
begin
  for j: row_t do
    if front_wrapped(j) & front_word(j) + 1 >= start_word(j) then
      lap[j] := true;
    end;
  end;
end;

function tracker_touched(w: word_t): boolean;
begin
  for j: row_t do
    if lap[j] then return true; end;
    if front_wrapped(j) then
      if w >= start_word(j) | w <= front_word(j) then return true; end;
    else
      if w >= start_word(j) & w <= front_word(j) then return true; end;
    end;
  end;
  return false;
end;

-- Exact test: no LLR of the word has passed the rank register, and no
-- buffer, queue entry, op in flight or soft bit holds anything of it
function word_untouched(w: word_t): boolean;
var b: bank_t; a: address_t;
begin
  b := bank_of(w);
  a := address_of(w);
  for j: row_t do
    for i := 0 to scenario.row_length - 1 do
      if i < beats then
        if position(j, i) / LANES = w then return false; end;
      end;
    end;
    for k: buffer_t do
      if coalescer[j][k].status != BUF_FREE then
        if coalescer[j][k].word = w then return false; end;
      end;
    end;
  end;
  for x: index_t do
    if x < queue[b].count then
      if queue[b].entry[x].address = a then return false; end;
    end;
  end;
  for k: stage_t do
    if pipe[k].valid then
      if pipe[k].bank = b & pipe[k].address = a then return false; end;
    end;
  end;
  for l: lane_t do
    if sram[b][a][l].ghost != 0 | sram[b][a][l].code != 0 then return false; end;
  end;
  return true;
end;

-- Ops in flight between the grant and the write-back
function in_flight(b: bank_t; a: address_t): boolean;
begin
  for k := 1 to STAGES do
    if pipe[k].valid then
      if pipe[k].bank = b & pipe[k].address = a then return true; end;
    end;
  end;
  return false;
end;

-- The op in the last stage writes its bank in the next cycle
function write_next(b: bank_t): boolean;
begin
  return pipe[STAGES].valid & pipe[STAGES].bank = b;
end;

-- A word leaves the row at its last LLR for that word
function row_issues(j: row_t; i: wide_t): boolean;
begin
  return i + 1 = scenario.row_length
       | position(j, i + 1) / LANES != position(j, i) / LANES;
end;

-- The stream stalls unless every row has a buffer for its LLR and every
-- bank queue has room for the words that this beat completes.
function llr_ready(): boolean;
var w: word_t; need: array [bank_t] of depth_t;
begin
  if beats = scenario.row_length then return false; end;
  for b: bank_t do need[b] := 0; end;
  for j: row_t do
    if coalescer[j][current[j]].status != BUF_FREE
     & coalescer[j][current[j]].status != BUF_FILLING then
      return false;
    end;
    if row_issues(j, beats) then
      w := position(j, beats) / LANES;
      if queue[bank_of(w)].count + need[bank_of(w)] = QUEUE_DEPTH then return false; end;
      need[bank_of(w)] := need[bank_of(w)] + 1;
    end;
  end;
  return true;
end;

function load_ready(): boolean;
begin
  if load_done then return false; end;
  if DIRECT_LOAD then return direct_count < DIRECT_DEPTH; end;
  return exists s: slot_t do load_slot[s].status = SLOT_FREE end;
end;

function work_pending(): boolean;
begin
  return (exists k: stage_t do pipe[k].valid end)
       | direct_count > 0 | direct_command.valid
       | (exists b: bank_t do queue[b].count > 0 end)
       | (exists s: slot_t do load_slot[s].status != SLOT_FREE end);
end;

function all_idle(): boolean;
begin
  return !work_pending()
       & (forall j: row_t do forall k: buffer_t do coalescer[j][k].status = BUF_FREE end end);
end;

-- One clock cycle
procedure cycle(llr_valid: boolean; load_valid: boolean);
var
  offered: boolean;
  take_llr: boolean;
  take_load: boolean;
  placed: boolean;
  pending: boolean;
  moved: boolean;
  port: array [bank_t] of port_use_t;
  head_waiting: array [bank_t] of boolean;
  write_coming: array [bank_t] of boolean;
  slot_valid: array [slot_t] of boolean;
  slot_free: boolean;
  reserve: array [bank_t] of boolean;
  combiner_busy: boolean;
  eligible: array [bank_t] of boolean;
  slot_eligible: array [slot_t] of boolean;
  granted: boolean;
  issue: op_t;
  prior: word_data_t;
  bank_free: boolean;
  b: bank_t;
  w: word_t;
  p: wide_t;
  k: buffer_t;
  e: entry_t;
  full: boolean;
  count: window_count_t;
begin
  offered := llr_valid & beats < scenario.row_length;
  take_llr := llr_valid & llr_ready();
  take_load := load_valid & load_ready();
  pending := work_pending();
  moved := take_llr | take_load;

  -- what the arbiter and the direct path see at the start of the cycle
  for x: bank_t do
    port[x] := PORT_IDLE;
    head_waiting[x] := queue[x].count > 0;
    write_coming[x] := write_next(x);
    reserve[x] := false;
  end;
  for s: slot_t do
    slot_valid[s] := load_slot[s].status = SLOT_FULL;
  end;
  slot_free := exists s: slot_t do !slot_valid[s] end;

  -- A direct write decided now lands next cycle, when a slot granted now
  -- reads its bank, so the head's bank is reserved against the slots. With
  -- both slots full the reserve is dropped so that they can drain.
  if RESERVE_HOLDS_SLOT & direct_count > 0 & (slot_free | !RESERVE_NEEDS_FREE_SLOT) then
    reserve[bank_of(direct_queue[0].word)] := true;
  end;
  combiner_busy := COMBINE_CYCLES > 1 & pipe[1].valid & pipe[1].combine;

  -- write-back of the op granted WRITE_DELAY cycles ago
  alias op: pipe[WRITE_DELAY] do
    if op.valid then
      if !op.combine then
        for l: lane_t do
          assert sram[op.bank][op.address][l].code = 0 & sram[op.bank][op.address][l].ghost = 0
            "direct write over soft bits";
        end;
      end;
      sram[op.bank][op.address] := op.result;
      port[op.bank] := PORT_WRITE_BACK;
      moved := true;
    end;
  end;

  -- direct load write decided in the last cycle, on its own write path
  if direct_command.valid then
    w := direct_command.word;
    b := bank_of(w);
    assert port[b] != PORT_WRITE_BACK "direct write meets a write-back";
    assert word_untouched(w) "direct write lands on a touched word";
    sram[b][address_of(w)] := direct_command.data;
    port[b] := PORT_DIRECT;
    undefine direct_command;
    direct_command.valid := false;
    direct_writes := direct_writes + 1;
    moved := true;
  end;

  -- the op granted in the last cycle reads its bank, and its codes from the
  -- row buffer or the slot, which is then free
  alias op: pipe[1] do
    if op.valid then
      if op.combine then
        assert port[op.bank] != PORT_WRITE_BACK "read meets a write-back";
        assert port[op.bank] != PORT_DIRECT "direct write meets a read";
        port[op.bank] := PORT_READ;
        prior := sram[op.bank][op.address];
      else
        undefine prior;
      end;
      for l: lane_t do
        if op.source = FROM_SLOT then
          alias s: load_slot[op.slot].data[l] do
            assert !has(prior[l].ghost, s.ghost) "prior applied twice";
            op.result[l].code := combine(prior[l].code, s.code);
            op.result[l].ghost := prior[l].ghost + s.ghost;
          end;
        elsif !op.combine then
          op.result[l] := coalescer[op.row][op.buffer].data[l];
        elsif coalescer[op.row][op.buffer].mask[l] then
          alias s: coalescer[op.row][op.buffer].data[l] do
            assert !has(prior[l].ghost, s.ghost) "LLR applied twice";
            op.result[l].code := combine(prior[l].code, s.code);
            op.result[l].ghost := prior[l].ghost + s.ghost;
          end;
        else
          op.result[l] := prior[l];
        end;
      end;
      if op.source = FROM_SLOT then
        if load_slot[op.slot].status = SLOT_TAKEN then free_slot(op.slot); end;
        undefine op.slot;
      else
        free_buffer(op.row, op.buffer);
        undefine op.row;
        undefine op.buffer;
      end;
      moved := true;
    end;
  end;

  -- Grant: a queue head, round robin over the banks, else a load slot. A
  -- head or slot waits while an op on its word is in flight, while the op
  -- in the last stage takes its bank's port next cycle, and at 8 lanes in
  -- the cycle after a combine. A full new-data word skips these checks.
  for x: bank_t do
    eligible[x] := false;
    if head_waiting[x] then
      e := queue[x].entry[0];
      eligible[x] := e.direct
                   | !(combiner_busy | write_coming[x]
                       | (HAZARD_HOLD & in_flight(x, e.address)));
    end;
  end;
  for s: slot_t do
    slot_eligible[s] := false;
    if slot_valid[s] then
      w := load_slot[s].word;
      slot_eligible[s] := !(combiner_busy | write_coming[bank_of(w)]
                            | reserve[bank_of(w)]
                            | (SLOT_HAZARD_HOLD & in_flight(bank_of(w), address_of(w))));
    end;
  end;

  undefine issue;
  issue.valid := false;
  granted := false;
  for round: 0..1 do
    -- heads in the first round unless the slots go first
    if (round = 0) = ROW_PRIORITY then
      for offset: bank_t do
        b := (next_read_bank + offset) % BANKS;
        if !granted & eligible[b] then
          e := queue[b].entry[0];
          issue.valid := true;
          issue.combine := !e.direct;
          issue.bank := b;
          issue.address := e.address;
          issue.source := FROM_ROW;
          issue.row := e.row;
          issue.buffer := e.buffer;
          coalescer[e.row][e.buffer].status := BUF_COMBINING;
          pop(b);
          next_read_bank := (b + 1) % BANKS;
          granted := true;
        end;
      end;
    else
      for s: slot_t do
        if !granted & slot_eligible[s] then
          w := load_slot[s].word;
          issue.valid := true;
          issue.combine := true;
          issue.bank := bank_of(w);
          issue.address := address_of(w);
          issue.source := FROM_SLOT;
          issue.slot := s;
          if SLOT_KEPT_UNTIL_READ then
            load_slot[s].status := SLOT_TAKEN;
          else
            load_slot[s].status := SLOT_FREE;
          end;
          granted := true;
        end;
      end;
    end;
  end;

  -- every op moves one stage
  if granted | (exists x: stage_t do pipe[x].valid end) then moved := true; end;
  for x := WRITE_DELAY to 2 by -1 do
    pipe[x] := pipe[x - 1];
  end;
  pipe[1] := issue;

  -- LLR beat: one LLR for every row
  if take_llr then
    for j: row_t do
      k := current[j];
      p := position(j, beats);
      w := p / LANES;
      alias c: coalescer[j][k] do
        if c.status = BUF_FREE then
          c.status := BUF_FILLING;
          c.word := w;
          for l: lane_t do c.mask[l] := false; end;
        end;
        assert c.word = w "row wrote into a buffer of another word";
        assert !c.mask[p % LANES] "position taken twice in one buffer";
        c.mask[p % LANES] := true;
        c.data[p % LANES].code := llr_code(j, beats);
        c.data[p % LANES].ghost := pass_bit(j, beats);
        if row_issues(j, beats) then
          full := forall l: lane_t do c.mask[l] end;
          undefine e;
          e.row := j;
          e.buffer := k;
          e.address := address_of(w);
          e.direct := scenario.ndi & !scenario.wrap & full;
          push(bank_of(w), e);
          c.status := BUF_QUEUED;
          current[j] := (k + 1) % BUFFERS;
        end;
      end;
    end;
    beats := beats + 1;
    update_laps();
  end;

  -- direct path: the head becomes a plain write or moves to a slot
  if direct_count > 0 then
    w := direct_queue[0].word;
    b := bank_of(w);
    placed := false;
    if tracker_touched(w) then
      for s: slot_t do
        if !placed & load_slot[s].status = SLOT_FREE then
          load_slot[s].status := SLOT_FULL;
          load_slot[s].word := w;
          load_slot[s].data := direct_queue[0].data;
          placed := true;
        end;
      end;
    else
      assert word_untouched(w) "tracker reports a touched word as untouched";
      -- The write lands next cycle, so its bank must get no write-back then
      -- and no read of a head granted now. While both slots are full they
      -- are not held back, and the write keeps off both their banks.
      bank_free := !write_coming[b] & !head_waiting[b];
      if DIRECT_AVOIDS_FULL_SLOTS & !slot_free then
        for s: slot_t do
          if bank_of(load_slot[s].word) = b then bank_free := false; end;
        end;
      end;
      if bank_free then
        direct_command.valid := true;
        direct_command.word := w;
        direct_command.data := direct_queue[0].data;
        placed := true;
      end;
    end;
    if placed then
      pop_direct();
      direct_wait := 0;
      moved := true;
    else
      assert direct_wait < DIRECT_WAIT_LIMIT "prior word held on the direct path";
      direct_wait := direct_wait + 1;
    end;
  end;

  -- load beat; an empty answer carries no word, whatever its data lanes hold
  if take_load then
    if scenario.load_count = 0 then
      load_done := true;
    else
      w := (scenario.load_first + load_beats) % buffer_words();
      if DIRECT_LOAD then
        direct_queue[direct_count].word := w;
        for l: lane_t do
          direct_queue[direct_count].data[l].code := prior_code(w, l);
          direct_queue[direct_count].data[l].ghost := FROM_PRIOR;
        end;
        direct_count := direct_count + 1;
      else
        placed := false;
        for s: slot_t do
          if !placed & load_slot[s].status = SLOT_FREE then
            load_slot[s].status := SLOT_FULL;
            load_slot[s].word := w;
            for l: lane_t do
              load_slot[s].data[l].code := prior_code(w, l);
              load_slot[s].data[l].ghost := FROM_PRIOR;
            end;
            placed := true;
          end;
        end;
      end;
      load_beats := load_beats + 1;
      if load_beats = scenario.load_count then
        load_done := true;
        load_end_beat := beats;
      end;
    end;
  end;

  -- llr_accept_min16
  if TRACK_WINDOW & offered then
    for x := WINDOW - 1 to 1 by -1 do
      if x <= history_length then history[x] := history[x - 1]; end;
    end;
    history[0] := take_llr;
    if history_length < WINDOW then history_length := history_length + 1; end;
    if history_length = WINDOW then
      count := 0;
      for x := 0 to WINDOW - 1 do
        if history[x] then count := count + 1; end;
      end;
      if count < accept_min16 then accept_min16 := count; end;
    end;
  end;

  if pending & !moved then
    error "pipeline stuck with work queued";
  end;
  if !pending & offered & !take_llr then
    error "LLR stream held off by an idle pipeline";
  end;
  if !pending & load_valid & !load_done & !take_load then
    error "load held off by an idle pipeline";
  end;

  if beats = scenario.row_length & load_done & all_idle() then
    finished := true;
    check_buffer();
    if TRACK_WINDOW then
      put "scenario "; put scenario.number; put " llr_accept_min16 "; put accept_min16;
      put " direct_writes "; put direct_writes; put " load_end_beat "; put load_end_beat; put "\n";
      if scenario.load_count = 0 then
        assert accept_min16 >= 15 "LLR stream below 15 of 16 cycles";
      end;
    end;
  elsif beats = scenario.row_length & load_done & !work_pending() then
    error "words left in the coalescers";
  end;
end;

-- Start: cleared banks, idle pipeline
ruleset number: SCENARIO_FIRST..SCENARIO_LAST do
  startstate "block start"
  begin
    set_scenario(number);
    for b: bank_t do
      for a: address_t do
        for l: lane_t do
          sram[b][a][l].code := 0;
          sram[b][a][l].ghost := 0;
        end;
      end;
      queue[b].count := 0;
      undefine queue[b].entry;
    end;
    for j: row_t do
      for k: buffer_t do free_buffer(j, k); end;
      current[j] := 0;
    end;
    for s: slot_t do free_slot(s); end;
    undefine direct_queue;
    direct_count := 0;
    undefine direct_command;
    direct_command.valid := false;
    direct_wait := 0;
    direct_writes := 0;
    load_end_beat := 0;
    for j: row_t do lap[j] := false; end;
    undefine pipe;
    for k: stage_t do pipe[k].valid := false; end;
    next_read_bank := 0;
    beats := 0;
    load_beats := 0;
    load_done := scenario.ndi;
    finished := false;
    undefine history;
    history_length := 0;
    accept_min16 := WINDOW;
  end;
end;

-- Every cycle the demapper and the store may or may not offer a beat
ruleset llr_valid: boolean do
  ruleset load_valid: boolean do
    rule "clock"
      !finished & (!ENVIRONMENT_STALLS -> (llr_valid & load_valid))
    ==>
    begin
      cycle(llr_valid, load_valid);
    end;
  end;
end;

rule "block finished"
  finished
==>
begin
end;

-- Orders that the combining can take on positions 0 and 1 of scenario 4
cover "prior -7, LLRs +7 +7 ends at 0" finished & scenario.number = 4 & sram[0][0][0].code = 0;
cover "prior -7, LLRs +7 +7 ends at +7" finished & scenario.number = 4 & sram[0][0][0].code = 7;
cover "prior +1, LLRs +1 +2 ends at +2" finished & scenario.number = 4 & sram[0][0][1].code = 2;
cover "prior +1, LLRs +1 +2 ends at +3" finished & scenario.number = 4 & sram[0][0][1].code = 3;
cover "direct load write in a retransmission" finished & scenario.number = 3 & direct_writes > 0;
cover "every prior word by read-modify-write" finished & scenario.number = 3 & direct_writes = 0;
cover "lap flag set with a prior word on the direct path"
  scenario.number = 6 & direct_count > 0 & (exists j: row_t do lap[j] end);
cover "direct load write with rows past their start" finished & scenario.number = 6 & direct_writes > 0;
cover "hazard rule holds a queue head"
  exists b: bank_t do
    queue[b].count > 0 & in_flight(b, queue[b].entry[0].address)
  end;

-- Cases of the load slots
cover "hazard rule holds a load slot"
  exists s: slot_t do
    load_slot[s].status = SLOT_FULL
    & in_flight(bank_of(load_slot[s].word), address_of(load_slot[s].word))
  end;
cover "slot refilled in the cycle that its word is read"
  pipe[2].valid & pipe[2].source = FROM_SLOT
  & (forall s: slot_t do load_slot[s].status = SLOT_FULL end);
cover "slot at the bank of an untouched direct head"
  direct_count > 0 & !tracker_touched(direct_queue[0].word)
  & (exists s: slot_t do
       load_slot[s].status = SLOT_FULL
       & bank_of(load_slot[s].word) = bank_of(direct_queue[0].word)
     end);
cover "both slots full at the bank of the direct head"
  direct_count > 0
  & (forall s: slot_t do
       load_slot[s].status = SLOT_FULL
       & bank_of(load_slot[s].word) = bank_of(direct_queue[0].word)
     end);

invariant "one read-modify-write a word"
  forall x: stage_t do
    forall y: stage_t do
      (x < y & pipe[x].valid & pipe[y].valid & pipe[x].combine & pipe[y].combine)
      -> !(pipe[x].bank = pipe[y].bank & pipe[x].address = pipe[y].address)
    end
  end;
