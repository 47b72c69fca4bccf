// HARQ store: answers load requests in order and applies drain messages
module harq_tb_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_req_valid,
  output logic        load_req_ready,
  input  logic [13:0] load_req_tag,
  output logic        load_valid,
  input  logic        load_ready,
  output logic        load_last,
  output logic        load_empty,
  output logic [63:0] load_data,
  output logic [10:0] load_addr,
  output logic [13:0] load_tag,

  input  logic        drain_valid,
  output logic        drain_ready,
  input  logic        drain_last,
  input  logic        drain_inval,
  input  logic        drain_cw,
  input  logic [3:0]  drain_proc,
  input  logic [7:0]  drain_block,
  input  logic        drain_ndi,
  input  logic [10:0] drain_addr,
  input  logic [10:0] drain_span_first,
  input  logic [11:0] drain_span_count,
  input  logic [63:0] drain_data
);

  import harq_tb_pkg::*;

  typedef struct packed {
    logic [63:0] data;
    logic [10:0] addr;
    logic [13:0] tag;
    logic        last;
    logic        empty;
    longint      due;
    int          slot;
    int          serial;
  } beat_t;

  beat_t beats [$];
  longint now;
  bit load_fired;
  bit drain_open;
  int drain_slot;
  int offered_slot;
  int offered_serial;

  initial begin
    load_req_ready = 0;
    load_valid = 0;
    load_last = 0;
    load_empty = 0;
    load_data = '0;
    load_addr = '0;
    load_tag = '0;
    drain_ready = 0;
    now = 0;
    offered_slot = -1;
  end

  function automatic void answer(logic [13:0] tag);
    beat_t b;
    int cw;
    int proc;
    int block;
    int addr_list [$];
    logic [63:0] data_list [$];
    longint due;
    due = now + 1 + longint'(load_delay) + ((load_latency > 0) ? longint'($urandom % (load_latency + 1)) : 0);
    b = '0;
    b.tag = tag;
    b.due = due;
    b.slot = -1;
    if (tag[13]) begin
      flush_requests++;
      expect_flush = 0;
      if (tag[12:8] != 0)
        fail($sformatf("flush request with tag %h", tag));
      b.last = 1;
      b.empty = 1;
      beats.push_back(b);
      return;
    end
    load_requests++;
    if (expect_flush)
      fail($sformatf("load request %h ahead of the flush after a core reset", tag));
    cw = int'(tag[12]);
    proc = int'(tag[11:8]);
    block = int'(tag[7:0]);
    load_tag_log.push_back(int'(tag));
    b.slot = slot_bind_load(cw, proc, block);
    if (b.slot >= 0) begin
      b.serial = slot_info[b.slot].serial;
      check_load_after_older(b.slot, tag);
    end
    store_answer(cw, proc, block, tb_seg[cw][proc], addr_list, data_list);
    if (addr_list.size() == 0) begin
      b.last = 1;
      b.empty = 1;
      b.data = 64'(int'($urandom));
      if (load_empty_addr >= 0) begin
        b.addr = 11'(load_empty_addr);
        b.data = load_empty_data;
      end
      beats.push_back(b);
      return;
    end
    foreach (addr_list[i]) begin
      b.addr = 11'(addr_list[i]);
      b.data = data_list[i];
      b.last = (i == addr_list.size() - 1);
      beats.push_back(b);
    end
  endfunction

  // The last beat of an answer sent again, after its request has been answered
  function automatic void send_stray(logic [13:0] tag);
    beat_t b;
    b = '0;
    b.tag = tag;
    b.addr = 11'($urandom % 4);
    b.data = {$urandom, $urandom};
    b.last = 1;
    b.due = now;
    b.slot = -1;
    beats.push_back(b);
  endfunction

  function automatic void drain_beat();
    int cw;
    int proc;
    int block;
    int id;
    int k;
    cw = int'(drain_cw);
    proc = int'(drain_proc);
    block = int'(drain_block);
    drain_beats++;
    if (drain_inval) begin
      inval_messages++;
      if (!drain_last)
        fail("invalidate message without drain_last");
      if (drain_open)
        fail("invalidate message inside a block's drain");
      store_invalidate(cw, proc);
      inval_seen[cw][proc] = 1;

      // Every block of the pair assigned before this header must have drained
      if (inval_order[cw][proc].size() > 0) begin
        int serial;
        serial = inval_order[cw][proc].pop_front();
        inval_serial[cw][proc] = serial;
        for (int i = 0; i < SLOTS; i++)
          if (slot_used[i] && !slot_drained[i] && slot_info[i].cw == cw && slot_info[i].proc == proc &&
              slot_info[i].serial < serial)
            fail($sformatf("invalidate of cw %0d proc %0d ahead of the drain of block %0d of the transport block before it",
                           cw, proc, slot_info[i].block));
      end
      return;
    end

    if (!drain_open) begin
      id = slot_find_drain(cw, proc, block);
      if (id < 0) begin
        fail($sformatf("drain of cw %0d proc %0d block %0d that no transmission expects", cw, proc, block));
        return;
      end
      drain_open = 1;
      drain_slot = id;
      slot_drain_start[id] = longint'(cycle);
      if (slot_info[id].ndi && inval_serial[cw][proc] < slot_info[id].serial)
        fail($sformatf("drain of cw %0d proc %0d block %0d ahead of its invalidate", cw, proc, block));
      if (int'(drain_span_first) != slot_info[id].wspan_first || int'(drain_span_count) != slot_info[id].wspan_count)
        fail($sformatf("drain span of cw %0d proc %0d block %0d is %0d+%0d, expected %0d+%0d", cw, proc, block,
                       drain_span_first, drain_span_count, slot_info[id].wspan_first, slot_info[id].wspan_count));
    end
    id = drain_slot;
    if (slot_info[id].cw != cw || slot_info[id].proc != proc || slot_info[id].block != block)
      fail($sformatf("drain beat of cw %0d proc %0d block %0d inside the drain of block %0d", cw, proc, block,
                     slot_info[id].block));
    if (int'(drain_ndi) != slot_info[id].ndi)
      fail($sformatf("drain_ndi %0d for block %0d", drain_ndi, block));
    k = slot_drain_beat[id];
    slot_drain_beat[id]++;

    if (slot_info[id].wspan_count == 0) begin
      if (!drain_last)
        fail($sformatf("empty drain of block %0d without drain_last", block));
    end else if (k >= slot_drain_list[id].size()) begin
      fail($sformatf("drain of block %0d has more than %0d beats", block, slot_drain_list[id].size()));
    end else begin
      int w;
      w = slot_drain_list[id][k];
      if (int'(drain_addr) != w)
        fail($sformatf("drain beat %0d of block %0d has address %0d, expected %0d", k, block, drain_addr, w));
      if (drain_last != (k == slot_drain_list[id].size() - 1))
        fail($sformatf("drain beat %0d of %0d of block %0d has drain_last %0d", k,
                       slot_drain_list[id].size(), block, drain_last));
      for (int i = 0; i < 16; i++)
        if (!code_allowed(id, 16 * int'(drain_addr) + i, drain_data[4*i +: 4]))
          fail($sformatf("drain of cw %0d block %0d word %0d lane %0d is code %h, expected %h", cw, block,
                         drain_addr, i, drain_data[4*i +: 4], one_code(id, 16 * int'(drain_addr) + i)));
      store_word[store_key(cw, proc, block, int'(drain_addr))] = drain_data;
      store_held[store_key(cw, proc, block, int'(drain_addr))] = 1;
    end

    if (drain_last) begin
      drain_open = 0;
      drain_messages++;
      slot_drained[id] = 1;
      slot_retire(id);
    end
  endfunction

  always @(posedge clk) begin
    now++;
    if (rst_n && load_req_valid && load_req_ready)
      answer(load_req_tag);
    load_fired = load_valid && load_ready;
    if (load_fired && load_last && offered_slot >= 0 && slot_used[offered_slot] &&
        slot_info[offered_slot].serial == offered_serial)
      slot_load_end[offered_slot] = longint'(cycle);
    if (load_fired) begin
      load_beats_sent++;
      if (load_tag[13])
        flush_answers++;
    end
    if (rst_n && drain_valid && drain_ready)
      drain_beat();
  end

  always @(negedge clk) begin
    if (drain_cut) begin
      drain_cut = 0;
      drain_open = 0;
    end
    load_req_ready = (load_req_stall_pct == 0) || (($urandom % 100) >= load_req_stall_pct);
    drain_ready = !drain_hold && ((drain_stall_pct == 0) || (($urandom % 100) >= drain_stall_pct));

    if (load_fired) begin
      load_fired = 0;
      load_valid = 0;
    end
    if (!load_valid && !load_hold && beats.size() > 0 && beats[0].due <= now)
      if (load_gap_pct == 0 || ($urandom % 100) >= load_gap_pct) begin
        beat_t b;
        b = beats.pop_front();
        load_valid = 1;
        load_data = b.data;
        load_addr = b.addr;
        load_tag = b.tag;
        load_last = b.last;
        load_empty = b.empty;
        offered_slot = b.slot;
        offered_serial = b.serial;
      end
  end

endmodule
