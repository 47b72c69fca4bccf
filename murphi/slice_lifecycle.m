-- Slice life cycle: allocator, slices, codeword streams, HARQ store, decoder

const
  SLICES: 2;
  CODEWORDS: 2;
  WORDS: 2;
  MAX_BLOCKS: 2;
  TRANSPORT_BLOCKS: 6;
  SCRIPT_LENGTH: 3;
  READS: 1;

  -- length of each codeword's script; the run script also checks 1 and 1
  CW0_LENGTH: 0;
  CW1_LENGTH: 3;

  MAX_RESETS: 2;
  MAX_RELEASES: 1;
  MAX_SHORT: 1;

  STORE_DEPTH: 3;
  ANSWER_DEPTH: 3;
  REQUEST_DEPTH: 3;
  DESCRIPTOR_DEPTH: 2;
  MAX_SEQUENCE: 7;

  -- rules of the design, each of which a variant can turn off
  FLUSH_AFTER_RESET: true;
  FLUSH_COUNT: true;
  INVALIDATE_NEW_DATA: true;
  LOAD_WAITS_INVALIDATE: true;
  LOAD_WAITS_OLDER_BLOCK: true;
  SLICE_KEPT_UNTIL_DRAINED: true;
  INVALIDATE_WAITS_DRAIN: true;
  NEW_DATA_AFTER_LOST_INVALIDATE: true;
  DROP_RELEASED_ANSWER: true;
  RELEASE_ONLY_ABANDONED: true;
  DONE_IN_BLOCK_ORDER: true;

type
  slice_t: scalarset(SLICES);
  cw_t: 0..CODEWORDS-1;
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  block_t: 0..MAX_BLOCKS-1;
  block_count_t: 0..MAX_BLOCKS;
  tb_t: 0..TRANSPORT_BLOCKS-1;
  script_t: 0..SCRIPT_LENGTH;
  epoch_t: 0..MAX_RESETS;
  release_count_t: 0..MAX_RELEASES;
  short_count_t: 0..MAX_SHORT;
  sequence_t: 0..MAX_SEQUENCE;

  content_t: array [tb_t] of boolean;

  -- slice
  slice_state_t: enum { S_CLEARING, S_FREE, S_COMBINE, S_DONE };
  llr_state_t: enum { LLR_WAIT, LLR_DONE, LLR_CLOSED };
  slice_record_t: record
    status: slice_state_t;
    cw: cw_t;
    tb: tb_t;
    block: block_t;
    ndi: boolean;
    llr: llr_state_t;
    llr_combined: boolean;
    load_next: word_count_t;
    load_done: boolean;
    loaded: array [word_t] of boolean;
    content: array [word_t] of content_t;
    read_done: boolean;
    drain_next: word_count_t;
    drain_done: boolean;
  end;

  -- ingress and segmentation of one codeword
  block_state_t: enum { B_UNASSIGNED, B_ASSIGNED, B_RELEASED };
  ingress_t: record
    active: boolean;
    position: script_t;
    tb: tb_t;
    ndi: boolean;
    assigned: block_count_t;
    fed: block_count_t;
    block_state: array [block_t] of block_state_t;
    block_slice: array [block_t] of slice_t;
  end;

  -- load requests in assignment order
  request_state_t: enum { REQ_UNSENT, REQ_OPEN, REQ_DEAD };
  request_t: record
    status: request_state_t;
    slice: slice_t;
    cw: cw_t;
    block: block_t;
    tb: tb_t;
    behind_invalidate: boolean;
    wait: array [slice_t] of boolean;
    sequence: sequence_t;
  end;
  request_index_t: 0..REQUEST_DEPTH-1;
  request_count_t: 0..REQUEST_DEPTH;

  flush_state_t: enum { FLUSH_NONE, FLUSH_UNSENT, FLUSH_OPEN };

  -- messages into the store, in the order of their transfer on either port
  message_kind_t: enum { M_LOAD, M_FLUSH, M_INVALIDATE, M_DRAIN, M_DRAIN_EMPTY };
  message_t: record
    kind: message_kind_t;
    cw: cw_t;
    block: block_t;
    word: word_t;
    tb: tb_t;
    content: content_t;
    epoch: epoch_t;
    count: epoch_t;
    sequence: sequence_t;
  end;
  store_index_t: 0..STORE_DEPTH-1;
  store_count_t: 0..STORE_DEPTH;

  -- load beats from the store
  beat_t: record
    flush: boolean;
    cw: cw_t;
    block: block_t;
    word: word_t;
    empty: boolean;
    last: boolean;
    content: content_t;
    epoch: epoch_t;
    count: epoch_t;
  end;
  answer_index_t: 0..ANSWER_DEPTH-1;
  answer_count_t: 0..ANSWER_DEPTH;

  descriptor_index_t: 0..DESCRIPTOR_DEPTH-1;
  descriptor_count_t: 0..DESCRIPTOR_DEPTH;

  decoder_state_t: enum { D_NONE, D_READING, D_ABANDONED };
  decoder_entry_t: record
    status: decoder_state_t;
    cw: cw_t;
    tb: tb_t;
    block: block_t;
    next: 0..READS;
  end;

  last_descriptor_t: record
    valid: boolean;
    tb: tb_t;
    block: block_t;
  end;

  -- allocator's hold on a slice and the tag of its block
  allocation_t: record
    owned: boolean;
    draining: boolean;
    cw: cw_t;
    block: block_t;
  end;

  -- the column and output stages between a slice and the drain port,
  -- taken as one word register
  drain_port_t: record
    busy: boolean;
    slice: slice_t;
    full: boolean;
    last: boolean;
    word: message_t;
  end;

  -- soft bits a retransmission must find: every drain that completed since
  -- the last invalidate, unless a reset or a cut drain makes it unknown
  expect_t: record
    valid: boolean;
    content: content_t;
  end;

var
  epoch: epoch_t;
  releases: release_count_t;
  shorts: short_count_t;
  abandon_pending: boolean;
  calm: boolean;

  slice: array [slice_t] of slice_record_t;
  allocation: array [slice_t] of allocation_t;
  drain_port: drain_port_t;
  ingress: array [cw_t] of ingress_t;
  invalidate_lost: array [cw_t] of boolean;
  invalidate_pending: array [cw_t] of boolean;
  invalidate_tb: array [cw_t] of tb_t;
  invalidate_wait: array [cw_t] of array [slice_t] of boolean;

  request: array [request_index_t] of request_t;
  requests: request_count_t;
  flush_state: flush_state_t;
  flush_count: epoch_t;
  next_sequence: sequence_t;

  descriptor: array [descriptor_index_t] of slice_t;
  descriptors: descriptor_count_t;

  store_queue: array [store_index_t] of message_t;
  store_messages: store_count_t;
  store: array [cw_t] of array [block_t] of array [word_t] of content_t;
  store_class: array [cw_t] of tb_t;
  store_epoch: epoch_t;
  store_sequence: sequence_t;

  answer: array [answer_index_t] of beat_t;
  answers: answer_count_t;

  decoder: array [slice_t] of decoder_entry_t;
  last_descriptor: array [cw_t] of last_descriptor_t;
  expect: array [cw_t] of array [block_t] of expect_t;

-- Transport blocks
--
-- 0 and 2 are older transmissions whose soft bits the store holds at the
-- start. Codeword 0's script is 1, a retransmission of 0 in two blocks.
-- Codeword 1's script is 3 (a retransmission of 2), then 4 (new data on
-- the same process) and 5 (a retransmission of 4), one block each.
function script_tb(cw: cw_t; position: script_t): tb_t;
begin
  if cw = 0 then return 1; end;
  return 3 + position;
end;

function script_length(cw: cw_t): script_t;
begin
  if cw = 0 then return CW0_LENGTH; else return CW1_LENGTH; end;
end;

function tb_blocks(t: tb_t): block_count_t;
begin
  if t <= 1 then return 2; else return 1; end;
end;

function tb_ndi(t: tb_t): boolean;
begin
  return t = 4;
end;

-- same data: the first transmission of the transport block
function tb_class(t: tb_t): tb_t;
begin
  if t <= 1 then return 0;
  elsif t <= 3 then return 2;
  else return 4;
  end;
end;

function tb_cw(t: tb_t): cw_t;
begin
  if t <= 1 then return 0; else return 1; end;
end;

-- Soft-bit contents
procedure clear_content(var c: content_t);
begin
  for t: tb_t do c[t] := false; end;
end;

function content_empty(c: content_t): boolean;
begin
  return forall t: tb_t do !c[t] end;
end;

function same_data_only(c: content_t; t: tb_t): boolean;
begin
  return forall u: tb_t do c[u] -> tb_class(u) = tb_class(t) end;
end;

function block_stored(cw: cw_t; b: block_t): boolean;
begin
  return exists w: word_t do !content_empty(store[cw][b][w]) end;
end;

-- Slice table
function holds_block(s: slice_t): boolean;
begin
  return slice[s].status = S_COMBINE | slice[s].status = S_DONE;
end;

procedure clear_slice_state(s: slice_t);
var c: array [word_t] of content_t;
begin
  c := slice[s].content;
  undefine slice[s];
  slice[s].content := c;
  slice[s].status := S_CLEARING;
end;

-- slices that hold an undrained block of cw
function undrained(s: slice_t; cw: cw_t): boolean;
begin
  return holds_block(s) & slice[s].cw = cw & !slice[s].drain_done;
end;

-- A slice whose drain has ended, or that has been released, no longer
-- holds back the invalidates queued behind it.
procedure slice_left(s: slice_t);
begin
  for c: cw_t do
    if invalidate_pending[c] then invalidate_wait[c][s] := false; end;
  end;
end;

-- The allocator keeps a slice until it is free again and the drain
-- arbiter has ended its block's message at the port (drained). The slice
-- itself frees once its last word has left it, which can be while that
-- word still waits for drain_ready.
procedure end_ownership(s: slice_t);
begin
  if allocation[s].owned & slice[s].status = S_FREE
   & !(SLICE_KEPT_UNTIL_DRAINED & allocation[s].draining) then
    allocation[s].owned := false;
    undefine allocation[s].cw;
    undefine allocation[s].block;
    for k: request_index_t do
      if k < requests then request[k].wait[s] := false; end;
    end;
  end;
end;

procedure message_ended(s: slice_t);
begin
  undefine drain_port;
  drain_port.busy := false;
  drain_port.full := false;
  allocation[s].draining := false;
  end_ownership(s);
end;

-- Every load beat and flush answer of a request made before the latest
-- core reset has arrived
function earlier_answers_arrived(): boolean;
begin
  return (forall k: answer_index_t do k < answers -> answer[k].epoch = epoch end)
       & (forall k: store_index_t do
            k < store_messages
            -> ((store_queue[k].kind = M_LOAD | store_queue[k].kind = M_FLUSH)
                -> store_queue[k].epoch = epoch)
          end);
end;

function drain_in_progress(): boolean;
begin
  return drain_port.busy;
end;

function invalidate_ready(cw: cw_t): boolean;
begin
  return invalidate_pending[cw] & !drain_in_progress() & store_messages < STORE_DEPTH
       & !(INVALIDATE_WAITS_DRAIN & exists s: slice_t do invalidate_wait[cw][s] end);
end;

-- Queues
procedure push_store(m: message_t);
begin
  assert store_messages < STORE_DEPTH "store queue overflow";
  store_queue[store_messages] := m;
  store_messages := store_messages + 1;
end;

procedure pop_store();
begin
  for k: store_index_t do
    if k + 1 < store_messages then store_queue[k] := store_queue[k + 1]; end;
  end;
  store_messages := store_messages - 1;
  undefine store_queue[store_messages];
end;

procedure push_answer(b: beat_t);
begin
  assert answers < ANSWER_DEPTH "answer channel overflow";
  answer[answers] := b;
  answers := answers + 1;
end;

procedure pop_answer();
begin
  for k: answer_index_t do
    if k + 1 < answers then answer[k] := answer[k + 1]; end;
  end;
  answers := answers - 1;
  undefine answer[answers];
end;

procedure remove_request(i: request_index_t);
begin
  for k: request_index_t do
    if k >= i & k + 1 < requests then request[k] := request[k + 1]; end;
  end;
  requests := requests - 1;
  undefine request[requests];
end;

procedure remove_descriptor(i: descriptor_index_t);
begin
  for k: descriptor_index_t do
    if k >= i & k + 1 < descriptors then descriptor[k] := descriptor[k + 1]; end;
  end;
  descriptors := descriptors - 1;
  undefine descriptor[descriptors];
end;

procedure finish_tb(cw: cw_t);
var position: script_t;
begin
  position := ingress[cw].position + 1;
  undefine ingress[cw];
  ingress[cw].active := false;
  ingress[cw].position := position;
end;

function finished(): boolean;
begin
  return (forall c: cw_t do
            !ingress[c].active & ingress[c].position = script_length(c) & !invalidate_pending[c]
          end)
       & (forall s: slice_t do slice[s].status = S_FREE & decoder[s].status = D_NONE end)
       & !drain_port.busy & store_messages = 0 & answers = 0 & requests = 0 & descriptors = 0
       & flush_state = FLUSH_NONE;
end;

-- Start: both slices free, the store holding transport blocks 0 and 2
startstate "running"
begin
  epoch := 0;
  releases := 0;
  shorts := 0;
  abandon_pending := false;
  calm := false;
  for s: slice_t do
    undefine slice[s];
    slice[s].status := S_FREE;
    for w: word_t do clear_content(slice[s].content[w]); end;
    undefine allocation[s];
    allocation[s].owned := false;
    allocation[s].draining := false;
    undefine decoder[s];
    decoder[s].status := D_NONE;
  end;
  for c: cw_t do
    undefine ingress[c];
    ingress[c].active := false;
    ingress[c].position := 0;
    invalidate_lost[c] := false;
    invalidate_pending[c] := false;
    undefine invalidate_tb[c];
    undefine invalidate_wait[c];
    undefine last_descriptor[c];
    last_descriptor[c].valid := false;
    for b: block_t do
      for w: word_t do
        clear_content(store[c][b][w]);
        if c = 0 then store[c][b][w][0] := true; end;
        if c = 1 & b = 0 then store[c][b][w][2] := true; end;
      end;
      expect[c][b].valid := true;
      expect[c][b].content := store[c][b][0];
    end;
  end;
  store_class[0] := 0;
  store_class[1] := 2;
  undefine drain_port;
  drain_port.busy := false;
  drain_port.full := false;
  undefine request;
  requests := 0;
  flush_state := FLUSH_NONE;
  flush_count := 0;
  next_sequence := 0;
  undefine descriptor;
  descriptors := 0;
  undefine store_queue;
  store_messages := 0;
  store_epoch := 0;
  store_sequence := 0;
  undefine answer;
  answers := 0;
end;

-- Codeword streams and the top's ingress
ruleset c: cw_t do

  rule "header accepted"
    !ingress[c].active & ingress[c].position < script_length(c)
  ==>
  var t: tb_t;
  begin
    t := script_tb(c, ingress[c].position);
    ingress[c].active := true;
    ingress[c].tb := t;
    ingress[c].ndi := tb_ndi(t) | (NEW_DATA_AFTER_LOST_INVALIDATE & invalidate_lost[c]);
    ingress[c].assigned := 0;
    ingress[c].fed := 0;
    for b: block_t do ingress[c].block_state[b] := B_UNASSIGNED; end;
    undefine ingress[c].block_slice;
    if ingress[c].ndi then invalidate_lost[c] := false; end;
    if ingress[c].ndi & INVALIDATE_NEW_DATA then
      invalidate_pending[c] := true;
      invalidate_tb[c] := t;
      for s: slice_t do invalidate_wait[c][s] := undrained(s, c); end;
    end;
  end;

  -- the allocator gives the codeword its next slice one block ahead
  ruleset s: slice_t do
    rule "slice assigned"
      ingress[c].active
      & ingress[c].assigned < tb_blocks(ingress[c].tb)
      & ingress[c].assigned <= ingress[c].fed + 1
      & slice[s].status = S_FREE & !allocation[s].owned
    ==>
    var b: block_t;
    begin
      b := ingress[c].assigned;
      for w: word_t do
        assert content_empty(slice[s].content[w]) "free slice not cleared";
      end;
      slice[s].status := S_COMBINE;
      slice[s].cw := c;
      slice[s].tb := ingress[c].tb;
      slice[s].block := b;
      slice[s].ndi := ingress[c].ndi;
      slice[s].llr := LLR_WAIT;
      slice[s].llr_combined := false;
      slice[s].load_next := 0;
      slice[s].load_done := ingress[c].ndi;
      for w: word_t do slice[s].loaded[w] := false; end;
      slice[s].read_done := false;
      slice[s].drain_next := 0;
      slice[s].drain_done := false;
      ingress[c].block_state[b] := B_ASSIGNED;
      ingress[c].block_slice[b] := s;
      ingress[c].assigned := b + 1;
      if !ingress[c].ndi then
        assert requests < REQUEST_DEPTH "request queue overflow";
        request[requests].status := REQ_UNSENT;
        request[requests].slice := s;
        request[requests].cw := c;
        request[requests].block := b;
        request[requests].tb := ingress[c].tb;
        request[requests].behind_invalidate := invalidate_pending[c];
        for u: slice_t do
          request[requests].wait[u] := allocation[u].owned & allocation[u].cw = c & allocation[u].block = b;
        end;
        request[requests].sequence := next_sequence;
        requests := requests + 1;
        next_sequence := next_sequence + 1;
      end;
      allocation[s].owned := true;
      allocation[s].draining := true;
      allocation[s].cw := c;
      allocation[s].block := b;
    end;
  end;

  rule "block LLRs"
    ingress[c].active
    & ingress[c].fed < tb_blocks(ingress[c].tb)
    & ingress[c].fed < ingress[c].assigned
  ==>
  var b: block_t; s: slice_t;
  begin
    b := ingress[c].fed;
    if ingress[c].block_state[b] = B_ASSIGNED then
      s := ingress[c].block_slice[b];
      if slice[s].status != S_COMBINE then error "LLRs for a slice that is not combining"; end;
      if slice[s].cw != c | slice[s].tb != ingress[c].tb | slice[s].block != b then
        error "LLRs for a slice that holds another block";
      end;
      if slice[s].llr != LLR_WAIT then error "LLRs after the block's end"; end;
      for w: word_t do slice[s].content[w][slice[s].tb] := true; end;
      slice[s].llr := LLR_DONE;
      slice[s].llr_combined := true;
    end;
    ingress[c].fed := b + 1;
    if ingress[c].fed = tb_blocks(ingress[c].tb) then finish_tb(c); end;
  end;

  -- the stream ends before G LLRs: the open block and the one assigned
  -- ahead close with the error bit, later blocks are never opened
  rule "stream ends early"
    ingress[c].active & shorts < MAX_SHORT & !calm
    & ingress[c].fed < tb_blocks(ingress[c].tb)
  ==>
  var s: slice_t;
  begin
    for b: block_t do
      if b >= ingress[c].fed & ingress[c].block_state[b] = B_ASSIGNED then
        s := ingress[c].block_slice[b];
        if slice[s].status != S_COMBINE | slice[s].llr != LLR_WAIT then
          error "early end for a slice that is not waiting for LLRs";
        end;
        slice[s].llr := LLR_CLOSED;
      end;
    end;
    shorts := shorts + 1;
    finish_tb(c);
  end;

end;

-- Load port
rule "flush request sent"
  flush_state = FLUSH_UNSENT & store_messages < STORE_DEPTH
==>
var m: message_t;
begin
  undefine m;
  m.kind := M_FLUSH;
  m.epoch := epoch;
  m.count := flush_count;
  push_store(m);
  flush_state := FLUSH_OPEN;
end;

ruleset i: request_index_t do
  rule "load request sent"
    i < requests & request[i].status = REQ_UNSENT
    & (forall k: request_index_t do k < i -> request[k].status != REQ_UNSENT end)
    & flush_state != FLUSH_UNSENT
    & store_messages < STORE_DEPTH
    & !(LOAD_WAITS_INVALIDATE & request[i].behind_invalidate & invalidate_pending[request[i].cw])
    & !(LOAD_WAITS_OLDER_BLOCK & exists s: slice_t do request[i].wait[s] end)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := M_LOAD;
    m.cw := request[i].cw;
    m.block := request[i].block;
    m.tb := request[i].tb;
    m.epoch := epoch;
    m.sequence := request[i].sequence;
    push_store(m);
    request[i].status := REQ_OPEN;
  end;
end;

rule "load beat"
  answers > 0
==>
var b: beat_t; s: slice_t;
begin
  b := answer[0];
  pop_answer();

  -- Everything up to the answer of this reset's flush is dropped. The
  -- flush carries a count that the core reset does not clear: it goes up
  -- at a reset that finds the last flush unanswered, and back to zero at
  -- the answer, so a flush still on its way never has the current count.
  if flush_state != FLUSH_NONE then
    if b.flush & flush_state = FLUSH_OPEN & b.count = flush_count then
      if !earlier_answers_arrived() then
        error "dropping ended before the answers of an earlier reset";
      end;
      flush_state := FLUSH_NONE;
      flush_count := 0;
    end;
    return;
  end;
  if b.flush then return; end;

  -- a beat that does not match the oldest open request is dropped
  if requests = 0 then return; end;
  if request[0].status = REQ_UNSENT then return; end;
  if request[0].cw != b.cw | request[0].block != b.block then return; end;

  if request[0].status = REQ_OPEN | !DROP_RELEASED_ANSWER then
    s := request[0].slice;
    if slice[s].status != S_COMBINE then error "load beat for a slice that is not combining"; end;
    if slice[s].cw != b.cw | slice[s].block != b.block then error "load beat for another block"; end;
    if slice[s].load_done then error "load beat after the load's last"; end;
    if b.epoch != epoch then error "stale load beat combined"; end;
    if b.empty then
      if slice[s].load_next != 0 | !b.last then error "empty beat inside a load"; end;
    else
      if b.word != slice[s].load_next then error "load word out of order"; end;
      if slice[s].loaded[b.word] then error "prior word combined twice"; end;
      slice[s].loaded[b.word] := true;
      for t: tb_t do
        if b.content[t] then slice[s].content[b.word][t] := true; end;
      end;
      slice[s].load_next := slice[s].load_next + 1;
    end;
    if b.last then
      if !b.empty & slice[s].load_next != WORDS then error "incomplete load"; end;
      slice[s].load_done := true;
    end;
  end;
  if b.last then remove_request(0); end;
end;

-- HARQ store
rule "store takes a message"
  store_messages > 0
  & (store_queue[0].kind = M_LOAD -> answers + WORDS <= ANSWER_DEPTH)
  & (store_queue[0].kind = M_FLUSH -> answers < ANSWER_DEPTH)
==>
var m: message_t; b: beat_t;
begin
  m := store_queue[0];
  pop_store();
  undefine b;
  switch m.kind
  case M_FLUSH:
    b.flush := true;
    b.last := true;
    b.epoch := m.epoch;
    b.count := m.count;
    push_answer(b);
  case M_LOAD:
    if m.epoch = store_epoch then
      assert m.sequence > store_sequence | store_sequence = 0 & m.sequence = 0
        "load requests out of assignment order";
    end;
    store_epoch := m.epoch;
    store_sequence := m.sequence;
    b.flush := false;
    b.cw := m.cw;
    b.block := m.block;
    b.epoch := m.epoch;
    if !block_stored(m.cw, m.block) then
      b.word := 0;
      b.empty := true;
      b.last := true;
      clear_content(b.content);
      push_answer(b);
    else
      for w: word_t do
        b.word := w;
        b.empty := false;
        b.last := w = WORDS - 1;
        b.content := store[m.cw][m.block][w];
        push_answer(b);
      end;
    end;
  case M_INVALIDATE:
    for k: block_t do
      for w: word_t do clear_content(store[m.cw][k][w]); end;
    end;
    store_class[m.cw] := tb_class(m.tb);
  case M_DRAIN, M_DRAIN_EMPTY:
    if tb_class(m.tb) != store_class[m.cw] then
      error "drain of a transport block that its invalidate does not cover";
    end;
    if m.kind = M_DRAIN then
      store[m.cw][m.block][m.word] := m.content;
    end;
  end;
end;

-- Drain port
ruleset c: cw_t do
  rule "invalidate sent"
    invalidate_ready(c)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := M_INVALIDATE;
    m.cw := c;
    m.tb := invalidate_tb[c];
    push_store(m);
    invalidate_pending[c] := false;
    undefine invalidate_tb[c];
    undefine invalidate_wait[c];
    for b: block_t do
      expect[c][b].valid := true;
      clear_content(expect[c][b].content);
    end;
  end;
end;

ruleset s: slice_t do
  rule "drain word leaves the slice"
    slice[s].status = S_DONE & !slice[s].drain_done & !drain_port.full
    & (slice[s].drain_next > 0 | (!drain_in_progress() & !(exists c: cw_t do invalidate_ready(c) end)))
    & !(invalidate_pending[slice[s].cw] & invalidate_tb[slice[s].cw] = slice[s].tb)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.cw := slice[s].cw;
    m.block := slice[s].block;
    m.tb := slice[s].tb;
    if !slice[s].llr_combined then
      m.kind := M_DRAIN_EMPTY;
      slice[s].drain_done := true;
    else
      m.kind := M_DRAIN;
      m.word := slice[s].drain_next;
      m.content := slice[s].content[slice[s].drain_next];
      slice[s].drain_next := slice[s].drain_next + 1;
      if slice[s].drain_next = WORDS then slice[s].drain_done := true; end;
    end;
    drain_port.busy := true;
    drain_port.slice := s;
    drain_port.full := true;
    drain_port.last := slice[s].drain_done;
    drain_port.word := m;
  end;
end;

-- A message cut by a release ends with its staged word. The release has
-- already made the block's expected soft bits unknown, so recording the
-- drain here changes no check.
rule "drain word sent"
  drain_port.full & store_messages < STORE_DEPTH
==>
var m: message_t; s: slice_t;
begin
  m := drain_port.word;
  s := drain_port.slice;
  push_store(m);
  if drain_port.last then
    if m.kind = M_DRAIN then expect[m.cw][m.block].content[m.tb] := true; end;
    slice_left(s);
    message_ended(s);
  else
    drain_port.full := false;
    undefine drain_port.last;
    undefine drain_port.word;
  end;
end;

-- Slice state changes
ruleset s: slice_t do

  -- blocks of one transport block report done in block order, which
  -- matters when an early end closes two of them in the same cycle
  rule "block done"
    slice[s].status = S_COMBINE & slice[s].llr != LLR_WAIT & slice[s].load_done
    & !(DONE_IN_BLOCK_ORDER & exists u: slice_t do
          slice[u].status = S_COMBINE & slice[u].cw = slice[s].cw
          & slice[u].tb = slice[s].tb & slice[u].block < slice[s].block
        end)
  ==>
  begin
    for w: word_t do
      if !same_data_only(slice[s].content[w], slice[s].tb) then
        error "soft bits of another transport block combined";
      end;
      if slice[s].ndi & !(forall t: tb_t do slice[s].content[w][t] -> t = slice[s].tb end) then
        error "new-data block holds older soft bits";
      end;
      if !slice[s].ndi & expect[slice[s].cw][slice[s].block].valid then
        for t: tb_t do
          if expect[slice[s].cw][slice[s].block].content[t]
           & tb_class(t) = tb_class(slice[s].tb) & !slice[s].content[w][t] then
            error "retransmission misses a drained transmission";
          end;
        end;
      end;
    end;
    slice[s].status := S_DONE;
    assert descriptors < DESCRIPTOR_DEPTH "descriptor queue overflow";
    descriptor[descriptors] := s;
    descriptors := descriptors + 1;
  end;

  rule "slice freed"
    slice[s].status = S_DONE & slice[s].read_done & slice[s].drain_done
  ==>
  begin
    clear_slice_state(s);
  end;

  rule "clear ends"
    slice[s].status = S_CLEARING
  ==>
  begin
    undefine slice[s];
    slice[s].status := S_FREE;
    for w: word_t do clear_content(slice[s].content[w]); end;
    end_ownership(s);
  end;

  -- RELEASE register: software frees a slice whose block the decoder
  -- has given up, or has not been told of
  rule "forced release"
    holds_block(s) & releases < MAX_RELEASES & (!calm | abandon_pending)
    & (RELEASE_ONLY_ABANDONED -> decoder[s].status != D_READING)
    & (abandon_pending -> decoder[s].status = D_ABANDONED)
  ==>
  var c: cw_t;
  begin
    c := slice[s].cw;
    if ingress[c].active & ingress[c].tb = slice[s].tb then
      ingress[c].block_state[slice[s].block] := B_RELEASED;
    end;
    for k := REQUEST_DEPTH - 1 to 0 by -1 do
      if k < requests then
        if request[k].slice = s & request[k].status = REQ_UNSENT then
          remove_request(k);
        elsif request[k].slice = s & request[k].status = REQ_OPEN then
          request[k].status := REQ_DEAD;
        end;
      end;
    end;
    for k := DESCRIPTOR_DEPTH - 1 to 0 by -1 do
      if k < descriptors then
        if descriptor[k] = s then remove_descriptor(k); end;
      end;
    end;
    if slice[s].status = S_DONE & slice[s].drain_next > 0 & !slice[s].drain_done then
      expect[c][slice[s].block].valid := false;
    end;

    -- drained comes at once unless the block's message is at the port
    if drain_port.busy & drain_port.slice = s & slice[s].status = S_DONE
     & (slice[s].drain_next > 0 | slice[s].drain_done) then
      if drain_port.full then
        drain_port.last := true;
      else
        message_ended(s);
      end;
    else
      allocation[s].draining := false;
    end;

    if decoder[s].status = D_ABANDONED then
      abandon_pending := false;
      undefine decoder[s];
      decoder[s].status := D_NONE;
    end;
    slice_left(s);
    clear_slice_state(s);
    releases := releases + 1;
  end;

end;

-- Decoder
rule "descriptor"
  descriptors > 0 & decoder[descriptor[0]].status = D_NONE
==>
var s: slice_t; c: cw_t;
begin
  s := descriptor[0];
  remove_descriptor(0);
  if slice[s].status != S_DONE then error "descriptor for a slice that is not done"; end;
  c := slice[s].cw;
  if last_descriptor[c].valid & last_descriptor[c].tb = slice[s].tb then
    if slice[s].block <= last_descriptor[c].block then error "descriptors out of block order"; end;
  end;
  last_descriptor[c].valid := true;
  last_descriptor[c].tb := slice[s].tb;
  last_descriptor[c].block := slice[s].block;
  decoder[s].status := D_READING;
  decoder[s].cw := c;
  decoder[s].tb := slice[s].tb;
  decoder[s].block := slice[s].block;
  decoder[s].next := 0;
end;

ruleset s: slice_t do
  rule "decoder read"
    decoder[s].status = D_READING & decoder[s].next < READS
  ==>
  var answered: boolean;
  begin
    -- a slice that is not done answers with dec_rsp_err
    answered := slice[s].status = S_DONE;
    if answered & (slice[s].cw != decoder[s].cw | slice[s].tb != decoder[s].tb
                   | slice[s].block != decoder[s].block) then
      error "decoder read returned another block";
    end;
    decoder[s].next := decoder[s].next + 1;
    if decoder[s].next = READS then
      if answered then slice[s].read_done := true; end;
      undefine decoder[s];
      decoder[s].status := D_NONE;
    end;
  end;

  rule "decoder gives up"
    decoder[s].status = D_READING & releases < MAX_RELEASES & !abandon_pending & !calm
  ==>
  begin
    decoder[s].status := D_ABANDONED;
    abandon_pending := true;
  end;
end;

-- Core reset: the top and the slices restart, except for the flush count
-- and the lost invalidates, and the store and its queues do not. The
-- demapper drops the transport block that it was sending and the decoder
-- drops every descriptor.
rule "core reset"
  epoch < MAX_RESETS & !calm
==>
begin
  epoch := epoch + 1;
  if FLUSH_COUNT & flush_state = FLUSH_OPEN then flush_count := flush_count + 1; end;
  for s: slice_t do
    clear_slice_state(s);
    undefine allocation[s];
    allocation[s].owned := false;
    allocation[s].draining := false;
    undefine decoder[s];
    decoder[s].status := D_NONE;
  end;
  undefine drain_port;
  drain_port.busy := false;
  drain_port.full := false;
  abandon_pending := false;
  for c: cw_t do
    if ingress[c].active then finish_tb(c); end;
    -- an invalidate that the reset cuts off is owed to the next header
    if invalidate_pending[c] then invalidate_lost[c] := true; end;
    invalidate_pending[c] := false;
    undefine invalidate_tb[c];
    undefine invalidate_wait[c];
    undefine last_descriptor[c];
    last_descriptor[c].valid := false;
    for b: block_t do expect[c][b].valid := false; end;
  end;
  undefine request;
  requests := 0;
  next_sequence := 0;
  if FLUSH_AFTER_RESET then flush_state := FLUSH_UNSENT; else flush_state := FLUSH_NONE; end;
  undefine descriptor;
  descriptors := 0;
end;

-- From here on no reset, release or early end comes, so the liveness
-- property below cannot lean on one of them to leave a stuck state.
rule "no more disturbances"
  !calm & !abandon_pending
==>
begin
  calm := true;
end;

rule "all blocks ended"
  finished()
==>
begin
end;

-- Properties
invariant "a slice serves one block"
  forall s: slice_t do forall u: slice_t do
    (s != u & holds_block(s) & holds_block(u))
    -> !(slice[s].cw = slice[u].cw & slice[s].tb = slice[u].tb & slice[s].block = slice[u].block)
  end end;

invariant "a free slice is cleared"
  forall s: slice_t do
    slice[s].status = S_FREE -> forall w: word_t do content_empty(slice[s].content[w]) end
  end;

liveness "every block ends done and freed, or released"
  finished();

cover "stale beat dropped after a core reset"
  flush_state = FLUSH_OPEN & answers > 0 & !answer[0].flush;
cover "retransmission loads after a core reset"
  epoch = 1 & exists s: slice_t do slice[s].status = S_COMBINE & !slice[s].ndi end;
cover "early end of a new-data block"
  exists s: slice_t do slice[s].status = S_DONE & slice[s].ndi & slice[s].llr = LLR_CLOSED end;
cover "answer of a released block dropped"
  requests > 0 & request[0].status = REQ_DEAD & answers > 0;
cover "load held by a message still at the port"
  exists s: slice_t do
    slice[s].status = S_FREE & allocation[s].draining
    & exists k: request_index_t do k < requests & request[k].wait[s] end
  end;
