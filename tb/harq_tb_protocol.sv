// Flush count, invalidates cut off by a core reset and load requests held behind an older block
module harq_tb_protocol (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        preset_n,
  input  logic        llr0_valid,
  input  logic        llr0_ready,
  input  logic        llr0_hdr,
  input  logic [63:0] llr0_data,
  input  logic        llr1_valid,
  input  logic        llr1_ready,
  input  logic        llr1_hdr,
  input  logic [63:0] llr1_data,
  input  logic        load_req_valid,
  input  logic        load_req_ready,
  input  logic [13:0] load_req_tag,
  input  logic        load_valid,
  input  logic        load_ready,
  input  logic [13:0] load_tag,
  input  logic        drain_valid,
  input  logic        drain_ready,
  input  logic        drain_last,
  input  logic        drain_inval,
  input  logic        drain_cw,
  input  logic [3:0]  drain_proc,
  input  logic [7:0]  drain_block
);

  import harq_pkg::*;
  import harq_tb_pkg::*;

  // A held request may leave once the slice's clear has run, less the drain and state stages between the slice
  // and the ports. The clear takes one cycle a row.
  localparam int ROWS = 256;
  localparam int ROW_WORDS = 8;
  localparam int CLEAR_SLACK = 16;

  // The reset acts 2 to 3 cycles after rst_n falls. A header stays in the ingress for at least 16 cycles, so one
  // accepted up to 12 cycles before the fall is surely there, and an invalidate that transferred from 6 cycles
  // before the fall on may count either way.
  localparam int HEADER_HELD = 12;
  localparam int INVAL_WINDOW = 6;

  longint now = 0;
  int core_low = 0;
  int both_low = 0;
  bit reset_acted = 0;
  longint fall_cycle = 0;

  // Port history
  logic [13:0] request_tag [$];
  longint request_cycle [$];
  longint drain_done [int];
  int inval_count [2][16];

  // Flush count as the interface allows it: a set of counts that the next flush may carry
  bit count_allowed [256];
  bit flush_sent = 0;
  bit flush_answered = 0;
  logic [13:0] flush_tag = '0;
  longint answer_cycle = 0;

  // Invalidates owed per pair, and headers not yet known to have passed the splitter
  int pending [2][16];
  longint inval_cycle [2][16];
  bit inval_unsure [2][16];
  longint header_cycle [2][$];
  int header_proc [2][$];

  initial begin
    for (int c = 0; c < 256; c++)
      count_allowed[c] = 0;
    for (int cw = 0; cw < 2; cw++)
      for (int p = 0; p < 16; p++) begin
        inval_count[cw][p] = 0;
        pending[cw][p] = 0;
        inval_cycle[cw][p] = -1000;
        inval_unsure[cw][p] = 0;
        inval_lost[cw][p] = 0;
      end
  end

  function automatic int drain_key(bit inval, int cw, int proc, int block);
    return (((int'(inval) * 2 + cw) * 16 + proc) * 256) + block;
  endfunction

  // The answer that ends the dropping after the current core reset
  function automatic bit ends_flush(logic [13:0] tag);
    return flush_sent && tag === flush_tag;
  endfunction

  function automatic void allow_only(int count);
    for (int c = 0; c < 256; c++)
      count_allowed[c] = (c == count);
  endfunction

  function automatic void flush_request(logic [13:0] tag);
    if (flush_sent) begin
      fail($sformatf("second flush request %h after one core reset", tag));
      return;
    end
    if (tag[12:8] !== 5'b0 || !count_allowed[tag[7:0]]) begin
      string counts;
      counts = "";
      for (int c = 0; c < 256; c++)
        if (count_allowed[c])
          counts = {counts, $sformatf(" %02h", 8'(c))};
      fail($sformatf("flush request %h, expected the tag 20xx with a count among:%s", tag, counts));
    end
    flush_sent = 1;
    flush_tag = tag;
    allow_only(int'(tag[7:0]));
  endfunction

  // Evidence that a header of the pair has left the ingress: its invalidate or its first load request
  function automatic void header_passed(int cw, int proc);
    int index;
    index = -1;
    foreach (header_proc[cw][i])
      if (header_proc[cw][i] == proc && header_cycle[cw][i] < now) begin
        index = i;
        break;
      end
    for (int i = 0; i <= index; i++) begin
      void'(header_cycle[cw].pop_front());
      void'(header_proc[cw].pop_front());
    end
  endfunction

  function automatic void header_accepted(int cw, logic [63:0] word);
    header_t h;
    h = header_unpack(word);
    header_cycle[cw].push_back(now);
    header_proc[cw].push_back(h.proc);
    if (!header_ok(word, lbrm_en, tbs_lbrm))
      return;
    if (h.ndi || inval_lost[cw][h.proc]) begin
      inval_lost[cw][h.proc] = 0;
      inval_unsure[cw][h.proc] = 0;
      pending[cw][h.proc]++;
    end else if (inval_unsure[cw][h.proc])
      fail($sformatf("retransmission on cw %0d proc %0d after a core reset that may or may not have cut off its invalidate; the bench cannot tell which outcome to expect",
                     cw, h.proc));
  endfunction

  // What the core reset leaves, judged once the ports are quiet
  function automatic void core_reset_acted();
    if (flush_sent && !flush_answered)
      allow_only((int'(flush_tag[7:0]) + 1) % 256);
    else if (flush_sent && answer_cycle >= fall_cycle - 2)
      count_allowed[(int'(flush_tag[7:0]) + 1) % 256] = 1;
    flush_sent = 0;
    flush_answered = 0;

    for (int cw = 0; cw < 2; cw++) begin
      bit recent;
      bit waiting;
      recent = 0;
      waiting = header_cycle[cw].size() > 0;
      foreach (header_cycle[cw][i])
        if (header_cycle[cw][i] >= fall_cycle - HEADER_HELD)
          recent = 1;
      for (int p = 0; p < 16; p++) begin
        if (pending[cw][p] > 0 || recent)
          inval_lost[cw][p] = 1;
        else if (waiting || inval_cycle[cw][p] >= fall_cycle - INVAL_WINDOW)
          inval_unsure[cw][p] = 1;
        if (inval_lost[cw][p])
          inval_unsure[cw][p] = 0;
        pending[cw][p] = 0;
      end
      header_cycle[cw].delete();
      header_proc[cw].delete();
    end
  endfunction

  // Both resets together give the power-up state; a short overlap may or may not
  function automatic void core_reset_ended();
    if (both_low >= 5) begin
      allow_only(0);
      for (int cw = 0; cw < 2; cw++)
        for (int p = 0; p < 16; p++) begin
          inval_lost[cw][p] = 0;
          inval_unsure[cw][p] = 0;
        end
    end else if (both_low > 0) begin
      count_allowed[0] = 1;
      for (int cw = 0; cw < 2; cw++)
        for (int p = 0; p < 16; p++)
          if (inval_lost[cw][p]) begin
            inval_lost[cw][p] = 0;
            inval_unsure[cw][p] = 1;
          end
    end
  endfunction

  // Outputs are judged only once the power-up reset has acted
  always @(posedge clk) begin
    now++;
    if (reset_acted) begin
      if (load_req_valid && load_req_ready) begin
        request_tag.push_back(load_req_tag);
        request_cycle.push_back(now);
        if (load_req_tag[13])
          flush_request(load_req_tag);
      end
      if (load_req_valid === 1'b1 && load_req_tag[13] === 1'b0 && load_req_tag[7:0] === 8'h00)
        header_passed(int'(load_req_tag[12]), int'(load_req_tag[11:8]));
      if (load_valid && load_ready && ends_flush(load_tag) && !flush_answered) begin
        flush_answered = 1;
        answer_cycle = now;
        allow_only(0);
      end
      if (llr0_valid && llr0_ready && llr0_hdr)
        header_accepted(0, llr0_data);
      if (llr1_valid && llr1_ready && llr1_hdr)
        header_accepted(1, llr1_data);
      if (drain_valid === 1'b1 && drain_inval === 1'b1)
        header_passed(int'(drain_cw), int'(drain_proc));
      if (drain_valid && drain_ready) begin
        if (drain_inval) begin
          inval_count[drain_cw][drain_proc]++;
          inval_cycle[drain_cw][drain_proc] = now;
          if (pending[drain_cw][drain_proc] > 0)
            pending[drain_cw][drain_proc]--;
        end
        if (drain_last)
          drain_done[drain_key(drain_inval, int'(drain_cw), int'(drain_proc), int'(drain_block))] = now;
      end
    end

    if (!rst_n) begin
      core_low++;
      if (!preset_n)
        both_low++;
      if (core_low == 1)
        fall_cycle = now;
      if (core_low == 4) begin
        reset_acted = 1;
        core_reset_acted();
      end
    end else begin
      if (core_low > 0)
        core_reset_ended();
      core_low = 0;
      both_low = 0;
    end
  end

  // Stimulus helpers

  task automatic await_request(logic [13:0] tag, int from, int limit, output int index);
    int waited;
    waited = 0;
    index = -1;
    while (index < 0) begin
      for (int i = from; i < request_tag.size(); i++)
        if (request_tag[i] === tag) begin
          index = i;
          break;
        end
      if (index >= 0 || waited >= limit)
        break;
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic expect_request(logic [13:0] tag, int from, int limit, string where, output int index);
    await_request(tag, from, limit, index);
    if (index < 0)
      fail($sformatf("%s: no load request %h within %0d cycles", where, tag, limit));
  endtask

  function automatic int requests_of(int cw, int proc, int from);
    int count;
    count = 0;
    for (int i = from; i < request_tag.size(); i++)
      if (request_tag[i][13] == 1'b0 && request_tag[i][12] == 1'(cw) && request_tag[i][11:8] == 4'(proc))
        count++;
    return count;
  endfunction

  task automatic await_flush_answer(int limit, string where);
    int waited;
    waited = 0;
    while (!flush_answered && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!flush_answered)
      fail($sformatf("%s: the flush %h was not answered within %0d cycles", where, flush_tag, limit));
  endtask

  // Rule 1: the flush count
  task automatic check_flush_count();
    logic [63:0] retx;
    logic [31:0] retx_seed;
    int addr_list [$];
    logic [63:0] data_list [$];
    int old_beats;
    int mark;
    int index;

    harq_tb.send_tb(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 2), harq_tb.random_seed());
    harq_tb.wait_idle(10000, "flush count, first transmission");
    retx = header_pack(256, 4, 1, 1, 1, 0, 1000, 2);
    retx_seed = harq_tb.random_seed();

    // Reset A with the last flush answered and the store holding back its answers
    load_hold = 1;
    mark = request_tag.size();
    harq_tb.core_reset();
    expect_request(14'h2000, mark, 100, "flush count, reset A", index);
    harq_tb.send_tb(0, retx, retx_seed);
    expect_request(14'h0200, mark, 2000, "flush count, retransmission after reset A", index);
    store_answer(0, 2, 0, tb_seg[0][2], addr_list, data_list);
    old_beats = (addr_list.size() == 0) ? 1 : addr_list.size();

    // Reset B with the flush and the request unanswered
    mark = request_tag.size();
    harq_tb.core_reset();
    expect_request(14'h2001, mark, 100, "flush count, reset B", index);
    harq_tb.send_tb(0, retx, retx_seed);
    expect_request(14'h0200, mark, 2000, "flush count, retransmission after reset B", index);
    load_hold = 0;
    harq_tb.wait_idle(10000, "flush count, retransmission after two resets");
    if (stale_count != old_beats + 2)
      fail($sformatf("flush count: %0d beats dropped up to the answer of flush 2001, expected %0d", stale_count,
                     old_beats + 2));
    harq_tb.check_counters("flush count, two resets");

    // A reset after the answer
    mark = request_tag.size();
    harq_tb.core_reset();
    expect_request(14'h2000, mark, 100, "flush count, reset after the answer", index);
    await_flush_answer(100, "flush count, reset after the answer");

    // Reset D finds flush 2000 unanswered; reset E comes before flush 2001 transfers
    load_hold = 1;
    mark = request_tag.size();
    harq_tb.core_reset();
    expect_request(14'h2000, mark, 100, "flush count, reset C", index);
    load_req_stall_pct = 100;
    harq_tb.core_reset();
    harq_tb.cycles(20);
    if (load_req_valid !== 1'b1 || load_req_tag !== 14'h2001)
      fail($sformatf("flush count, reset D: load_req_valid %b tag %h, expected flush 2001 offered", load_req_valid,
                     load_req_tag));
    harq_tb.core_reset();
    load_req_stall_pct = 0;
    expect_request(14'h2001, mark, 100, "flush count, reset E", index);
    if (request_tag.size() != mark + 2)
      fail($sformatf("flush count: %0d requests after reset C, expected 2", request_tag.size() - mark));
    load_hold = 0;
    await_flush_answer(100, "flush count, reset E");
    harq_tb.cycles(10);
    if (stale_count != 2)
      fail($sformatf("flush count: %0d beats dropped after reset E, expected 2", stale_count));
    harq_tb.check_counters("flush count, reset before the flush");
  endtask

  // Rule 2: a header of a pair whose invalidate a core reset cut off is taken as new data
  task automatic check_lost_invalidate();
    int mark;
    int inval_before;
    int waited;
    int index;
    int inval_held [5:7];

    // The invalidate is offered but held when the reset comes
    harq_tb.send_tb(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 3), harq_tb.random_seed());
    harq_tb.wait_idle(10000, "lost invalidate, first transmission");
    drain_stall_pct = 100;
    harq_tb.send_tb(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 3), harq_tb.random_seed());
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(drain_valid === 1'b1 && drain_inval === 1'b1 && drain_cw === 1'b0 && drain_proc === 4'd3) &&
               waited < 2000);
    if (waited >= 2000)
      fail("lost invalidate: the invalidate of cw 0 proc 3 was never offered");
    harq_tb.core_reset();
    drain_stall_pct = 0;

    mark = request_tag.size();
    inval_before = inval_count[0][3];
    harq_tb.send_tb(0, header_pack(256, 4, 1, 1, 1, 0, 1000, 3), harq_tb.random_seed());
    harq_tb.send_tb(0, header_pack(256, 4, 1, 1, 1, 0, 1000, 2), harq_tb.random_seed());
    harq_tb.wait_idle(10000, "lost invalidate, retransmissions after the reset");
    if (requests_of(0, 3, mark) != 0)
      fail("lost invalidate: load request for cw 0 proc 3, whose invalidate the reset cut off");
    if (inval_count[0][3] - inval_before != 1)
      fail($sformatf("lost invalidate: %0d invalidates of cw 0 proc 3 after the reset, expected 1",
                     inval_count[0][3] - inval_before));
    if (requests_of(0, 2, mark) != 1)
      fail($sformatf("lost invalidate: %0d load requests for cw 0 proc 2, expected 1", requests_of(0, 2, mark)));

    mark = request_tag.size();
    harq_tb.send_tb(0, header_pack(256, 4, 1, 2, 1, 0, 1000, 3), harq_tb.random_seed());
    harq_tb.wait_idle(10000, "lost invalidate, second retransmission");
    if (requests_of(0, 3, mark) != 1)
      fail($sformatf("lost invalidate: %0d load requests for the second retransmission of cw 0 proc 3, expected 1",
                     requests_of(0, 3, mark)));

    // Reset 10 cycles after a header is accepted on llr0
    harq_tb.send_tb(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 5), harq_tb.random_seed());
    harq_tb.send_tb(1, header_pack(256, 4, 1, 0, 1, 1, 1000, 5), harq_tb.random_seed());
    harq_tb.wait_idle(10000, "lost invalidate, first transmissions of proc 5");
    harq_tb.send_tb(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 7), harq_tb.random_seed());
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(llr0_valid === 1'b1 && llr0_ready === 1'b1 && llr0_hdr === 1'b1) && waited < 2000);
    repeat (10) @(posedge clk);
    harq_tb.core_reset();

    mark = request_tag.size();
    inval_before = inval_count[0][5];
    harq_tb.send_tb(0, header_pack(256, 4, 1, 1, 1, 0, 1000, 5), harq_tb.random_seed());
    harq_tb.send_tb(1, header_pack(256, 4, 1, 1, 1, 0, 1000, 5), harq_tb.random_seed());
    harq_tb.wait_idle(10000, "lost invalidate, retransmissions after a reset with a header in the ingress");
    if (requests_of(0, 5, mark) != 0 || inval_count[0][5] - inval_before != 1)
      fail($sformatf("lost invalidate: cw 0 proc 5 after a reset with a header in the ingress gave %0d load requests and %0d invalidates, expected 0 and 1",
                     requests_of(0, 5, mark), inval_count[0][5] - inval_before));
    if (requests_of(1, 5, mark) != 1)
      fail($sformatf("lost invalidate: %0d load requests for cw 1 proc 5, expected 1", requests_of(1, 5, mark)));

    // Invalidates of codeword 1 held at the drain port when the reset comes. The retransmission on proc 12 behind
    // the two new-data headers shows by its load request that they have left the ingress, so every other pair of
    // codeword 1 keeps its stored soft bits.
    harq_tb.send_tb(1, header_pack(256, 4, 1, 0, 1, 1, 1000, 12), harq_tb.random_seed());
    harq_tb.wait_idle(10000, "lost invalidate, first transmission of cw 1 proc 12");
    drain_hold = 1;
    mark = request_tag.size();
    harq_tb.send_tb(1, header_pack(256, 4, 1, 0, 1, 1, 1000, 5), harq_tb.random_seed());
    harq_tb.send_tb(1, header_pack(256, 4, 1, 0, 1, 1, 1000, 6), harq_tb.random_seed());
    harq_tb.send_tb(1, header_pack(256, 4, 1, 1, 1, 0, 1000, 12), harq_tb.random_seed());
    expect_request(14'h1C00, mark, 3000, "lost invalidate, retransmission behind new data on cw 1", index);
    while (llr_jobs[1].size() > 0 || llr1_valid)
      @(posedge clk);
    repeat (50) @(posedge clk);
    harq_tb.core_reset();
    drain_hold = 0;

    mark = request_tag.size();
    for (int p = 5; p <= 7; p++)
      inval_held[p] = inval_count[1][p];
    for (int p = 5; p <= 7; p++)
      harq_tb.send_tb(1, header_pack(256, 4, 1, 1, 1, 0, 1000, p), harq_tb.random_seed());
    harq_tb.send_tb(1, header_pack(256, 4, 1, 2, 1, 0, 1000, 12), harq_tb.random_seed());
    harq_tb.wait_idle(10000, "lost invalidate, retransmissions on cw 1 after the reset");
    for (int p = 5; p <= 6; p++)
      if (requests_of(1, p, mark) != 0 || inval_count[1][p] - inval_held[p] != 1)
        fail($sformatf("lost invalidate: cw 1 proc %0d after a reset with its invalidate held gave %0d load requests and %0d invalidates, expected 0 and 1",
                       p, requests_of(1, p, mark), inval_count[1][p] - inval_held[p]));
    if (requests_of(1, 7, mark) != 1 || inval_count[1][7] != inval_held[7])
      fail($sformatf("lost invalidate: cw 1 proc 7 gave %0d load requests and %0d invalidates, expected 1 and 0",
                     requests_of(1, 7, mark), inval_count[1][7] - inval_held[7]));
    if (requests_of(1, 12, mark) != 1)
      fail($sformatf("lost invalidate: %0d load requests for cw 1 proc 12, expected 1", requests_of(1, 12, mark)));
    harq_tb.check_counters("lost invalidate");
  endtask

  // The prior of a retransmission whose first transmission is still in a slice: that transmission's drained words
  function automatic void prior_from_slot(int id, int first);
    seg_t s;
    int span_first;
    int span_count;
    s = slot_seg[first];
    span_clear();
    foreach (slot_drain_list[first][i])
      span_set[slot_drain_list[first][i]] = 1;
    span_of(s.words, span_first, span_count);
    for (int i = 0; i < span_count; i++) begin
      int w;
      logic [63:0] word;
      w = (span_first + i) % s.words;
      if (store_skip_filler && filler_word(s, w))
        continue;
      word = '0;
      if (span_set[w])
        for (int lane = 0; lane < 16; lane++) begin
          if (16 * w + lane < s.ncb && $countones(slot_allowed[first][16 * w + lane]) != 1)
            fail($sformatf("load wait: position %0d of the first transmission has more than one outcome", 16 * w + lane));
          word[4*lane +: 4] = one_code(first, 16 * w + lane);
        end
      slot_add_prior(id, w, word);
    end
    slot_drain_list[id].delete();
    slot_finish(id, slot_info[id].err);
  endfunction

  // Rows that a slice clears after a done block: those of its soft-bit span, or all of them where the span is empty
  // or wraps past W
  function automatic int span_rows(int first, int count, int words);
    if (count == 0 || first + count > words)
      return ROWS;
    return (first + count - 1) / ROW_WORDS - first / ROW_WORDS + 1;
  endfunction

  // Rule 3: a load request waits until the slice of the older block with its tag is free again
  // The drain variant's first block spans words 0 to 256 of 1,200, so its slice clears 33 rows, more than the
  // slack. After a RELEASE the slice clears every row.
  task automatic check_load_wait(bit by_release, string where);
    logic [31:0] status;
    logic [63:0] new_data;
    logic [63:0] again;
    int first;
    int retx;
    int later;
    int slice;
    int rows;
    int mark;
    int asked;
    int behind;
    longint freed_at;
    longint earliest;

    harq_tb.send_tb(1, header_pack(256, 4, 1, 0, 1, 1, 1000, 9), harq_tb.random_seed());
    harq_tb.wait_idle(10000, {where, ", first transmission of cw 1 proc 9"});

    // New data on (0, 4) and at once its retransmission, with the first block held in its slice
    if (by_release) begin
      new_data = header_pack(256, 4, 1, 0, 1, 1, 1000, 4);
      again = header_pack(256, 4, 1, 1, 1, 0, 1000, 4);
    end else begin
      new_data = header_pack(3816, 4, 1, 0, 1, 1, 4096, 4);
      again = header_pack(3816, 4, 1, 1, 1, 0, 4096, 4);
    end
    store_invalidate(0, 4);
    if (by_release)
      dec_hold_last = 1;
    else
      drain_stall_pct = 100;
    mark = request_tag.size();
    harq_tb.send(0, new_data, harq_tb.random_seed(), -1, 1, 0, first);
    harq_tb.send(0, again, harq_tb.random_seed(), -1, 1, 0, retx);
    harq_tb.wait_serial(first, first);
    harq_tb.wait_serial(retx, retx);
    prior_from_slot(retx, first);
    while (!slot_described[first] || (by_release ? !slot_drained[first] : !slot_read_done[first]))
      @(posedge clk);
    dec_hold_last = 0;
    slice = slot_info[first].slice;

    // A later retransmission, assigned after the held one
    while (llr_jobs[0].size() > 0 || llr0_valid)
      @(posedge clk);
    harq_tb.send(1, header_pack(256, 4, 1, 1, 1, 0, 1000, 9), harq_tb.random_seed(), -1, 1, 0, later);
    harq_tb.cycles(300);
    if (requests_of(0, 4, mark) != 0 || requests_of(1, 9, mark) != 0)
      fail($sformatf("%s: load requests left while slice %0d still holds the first transmission", where, slice));
    harq_tb.u_apb.read(REG_STATUS, status);
    if (status[slice] !== 1'b0 || status[8 + slice] !== 1'b1)
      fail($sformatf("%s: STATUS %h, expected slice %0d done and not free", where, status, slice));

    // Free the slice
    // Where the clear is shorter than the slack, the request must still come after the drain's last word has left
    // the port
    if (by_release) begin
      harq_tb.u_apb.write(REG_RELEASE, 32'(1 << slice));
      freed_at = now;
      rows = ROWS;
      slot_read_done[first] = 1;
      slot_retire(first);
    end else begin
      rows = span_rows(slot_info[first].span_first, slot_info[first].span_count, slot_seg[first].words);
      drain_stall_pct = 0;
      while (!slot_drained[first])
        @(posedge clk);
      freed_at = drain_done[drain_key(0, 0, 4, 0)];
    end
    earliest = freed_at + ((rows > CLEAR_SLACK) ? rows - CLEAR_SLACK : 1);
    expect_request(14'h0400, mark, 2000, where, asked);
    if (asked >= 0 && request_cycle[asked] < earliest)
      fail($sformatf("%s: load request 0400 %0d cycles after slice %0d was let go, before its clear of %0d rows could end",
                     where, request_cycle[asked] - freed_at, slice, rows));
    expect_request(14'h1900, mark, 2000, where, behind);
    if (asked >= 0 && behind >= 0 && behind < asked)
      fail($sformatf("%s: load request 1900 left ahead of the held request 0400", where));
    $display("harq_tb: %s, request 0400 %0d cycles after slice %0d was let go, %0d rows to clear", where,
             (asked >= 0) ? request_cycle[asked] - freed_at : -1, slice, rows);
    harq_tb.wait_idle(10000, where);
    harq_tb.check_counters(where);
  endtask

endmodule
