// LDPC decoder side: takes block descriptors and reads each block's soft-bit span
module harq_tb_decoder (
  input  logic         clk,
  input  logic         rst_n,

  output logic         dec_req_valid,
  input  logic         dec_req_ready,
  output logic [2:0]   dec_req_slice,
  output logic [10:0]  dec_req_addr,
  output logic         dec_req_last,
  input  logic         dec_rsp_valid,
  input  logic         dec_rsp_err,
  input  logic [127:0] dec_rsp_data,

  input  logic         dec_cb_valid,
  output logic         dec_cb_ready,
  input  logic [2:0]   dec_cb_slice,
  input  logic         dec_cb_cw,
  input  logic [3:0]   dec_cb_proc,
  input  logic [7:0]   dec_cb_block,
  input  logic         dec_cb_last,
  input  logic         dec_cb_err,
  input  logic         dec_cb_bg,
  input  logic [8:0]   dec_cb_zc,
  input  logic [13:0]  dec_cb_k,
  input  logic [13:0]  dec_cb_fill,
  input  logic [14:0]  dec_cb_ncb,
  input  logic [10:0]  dec_cb_span_first,
  input  logic [11:0]  dec_cb_span_count
);

  import harq_tb_pkg::*;

  typedef struct packed {
    int slot;
    int slice;
    int addr;
    int last;
    int expect_err;
    longint issued;
    longint due;
  } read_t;

  read_t pending [$];
  bit offered;
  logic [93:0] offer;
  read_t outstanding [$];
  longint now;
  bit req_fired;
  read_t current;

  initial begin
    dec_req_valid = 0;
    dec_req_slice = '0;
    dec_req_addr = '0;
    dec_req_last = 0;
    dec_cb_ready = 0;
    now = 0;
    read_latency_max = 0;
  end

  function automatic logic [93:0] descriptor_payload();
    return {dec_cb_slice, dec_cb_cw, dec_cb_proc, dec_cb_block, dec_cb_last, dec_cb_err, dec_cb_bg, dec_cb_zc,
            dec_cb_k, dec_cb_fill, dec_cb_ncb, dec_cb_span_first, dec_cb_span_count};
  endfunction

  // Block descriptor against the scoreboard
  function automatic void descriptor();
    int id;
    int cw;
    int proc;
    int block;
    int slice;
    slot_t info;
    seg_t s;
    int span [$];
    int tail [$];
    read_t r;
    cw = int'(dec_cb_cw);
    proc = int'(dec_cb_proc);
    block = int'(dec_cb_block);
    slice = int'(dec_cb_slice);
    id = slot_find(cw, proc, block, 0);
    if (id < 0) begin
      fail($sformatf("descriptor of cw %0d proc %0d block %0d in slice %0d that no transmission expects", cw, proc,
                     block, slice));
      // Free the slice with one unchecked last read, so that one fault does not stop the run
      r = '0;
      r.slot = -2;
      r.slice = slice;
      r.last = 1;
      pending.push_back(r);
      return;
    end
    check_descriptor_order(id);
    info = slot_info[id];
    s = slot_seg[id];
    if (verbose)
      $display("descriptor cw %0d proc %0d block %0d slice %0d span %0d+%0d", cw, proc, block, slice,
               dec_cb_span_first, dec_cb_span_count);
    if (int'(dec_cb_last) != info.last || int'(dec_cb_err) != info.err || int'(dec_cb_bg) != s.bg ||
        int'(dec_cb_zc) != s.zc || int'(dec_cb_k) != s.k || int'(dec_cb_fill) != s.f || int'(dec_cb_ncb) != s.ncb)
      fail($sformatf("descriptor cw %0d proc %0d block %0d: last %0d err %0d bg %0d zc %0d k %0d fill %0d ncb %0d, expected %0d %0d %0d %0d %0d %0d %0d", cw, proc, block, dec_cb_last, dec_cb_err, dec_cb_bg,
                     dec_cb_zc, dec_cb_k, dec_cb_fill, dec_cb_ncb, info.last, info.err, s.bg, s.zc, s.k, s.f, s.ncb));
    if (int'(dec_cb_span_first) != info.span_first || int'(dec_cb_span_count) != info.span_count)
      fail($sformatf("descriptor cw %0d proc %0d block %0d: span %0d+%0d, expected %0d+%0d", cw, proc, block,
                     dec_cb_span_first, dec_cb_span_count, info.span_first, info.span_count));
    if (slice_slot[slice] >= 0)
      fail($sformatf("slice %0d given to block %0d while it still holds block %0d", slice, block,
                     slot_info[slice_slot[slice]].block));
    slice_slot[slice] = id;
    slot_info[id].slice = slice;
    slot_described[id] = 1;

    // Reads: the span in circular order, or every word of the buffer, then the extra words and the buffer's tail
    // words before the final read if asked
    if (dec_read_all)
      for (int w = 0; w < s.words; w++)
        span.push_back(w);
    else
      for (int i = 0; i < info.span_count; i++)
        if (!dec_skip_filler || !filler_word(s, (info.span_first + i) % s.words))
          span.push_back((info.span_first + i) % s.words);
    if (span.size() == 0)
      span.push_back(0);
    foreach (dec_read_words[i])
      if (dec_read_words[i] < s.words)
        tail.push_back(dec_read_words[i]);
    if (dec_read_tail) begin
      tail.push_back(s.words - 1);
      if (s.words < WORDS_MAX)
        tail.push_back(s.words);
      if (s.words < WORDS_MAX - 1)
        tail.push_back(WORDS_MAX - 1);
    end
    r = '0;
    r.slot = id;
    r.slice = slice;
    r.due = now + longint'(dec_keep_cycles);
    for (int i = 0; i < span.size() - 1; i++) begin
      r.addr = span[i];
      pending.push_back(r);
    end
    foreach (tail[i]) begin
      r.addr = tail[i];
      r.expect_err = (tail[i] >= s.words);
      pending.push_back(r);
    end
    r.addr = span[span.size() - 1];
    r.expect_err = 0;
    r.last = !dec_hold_last;
    pending.push_back(r);
  endfunction

  // Response against the scoreboard, exactly READ_LATENCY cycles after its request
  function automatic void response();
    read_t r;
    longint latency;
    if (outstanding.size() == 0) begin
      fail("read response with no read outstanding");
      return;
    end
    r = outstanding.pop_front();
    latency = now - r.issued;
    if (int'(latency) > read_latency_max)
      read_latency_max = int'(latency);
    if (latency != READ_LATENCY)
      fail($sformatf("read of slice %0d word %0d answered after %0d cycles", r.slice, r.addr, latency));
    if (r.slot == -2)
      return;
    if (r.expect_err) begin
      dec_err_reads++;
      if (!dec_rsp_err || dec_rsp_data != '0)
        fail($sformatf("read of slice %0d word %0d: err %0d data %h, expected err and zero", r.slice, r.addr,
                       dec_rsp_err, dec_rsp_data));
      return;
    end
    if (dec_rsp_err)
      fail($sformatf("read of slice %0d word %0d (block %0d) answered with dec_rsp_err", r.slice, r.addr,
                     slot_info[r.slot].block));
    for (int i = 0; i < 16; i++)
      if (!llr_allowed(r.slot, 16 * r.addr + i, dec_rsp_data[8*i +: 8]))
        fail($sformatf("read of cw %0d block %0d word %0d lane %0d is %0d, expected %0d", slot_info[r.slot].cw,
                       slot_info[r.slot].block, r.addr, i, $signed(dec_rsp_data[8*i +: 8]),
                       expand(one_code(r.slot, 16 * r.addr + i))));
    if (r.last) begin
      slot_read_done[r.slot] = 1;
      slot_retire(r.slot);
    end
  endfunction

  always @(posedge clk) begin
    now++;
    // Nothing is judged while rst_n is low, since outputs are not defined before the reset acts
    if (!rst_n) begin
      outstanding.delete();
    end else begin
      if (dec_rsp_valid)
        response();
      else if (outstanding.size() > 0 && now - outstanding[0].issued > READ_LATENCY) begin
        fail($sformatf("no response %0d cycles after the read of slice %0d word %0d", now - outstanding[0].issued,
                       outstanding[0].slice, outstanding[0].addr));
        void'(outstanding.pop_front());
      end
    end
    if (rst_n && dec_cb_valid && dec_cb_ready)
      descriptor();
    // An offered descriptor stays unchanged until it is taken
    if (rst_n && offered && (dec_cb_valid !== 1'b1 || offer !== descriptor_payload()))
      fail($sformatf("descriptor of slice %0d withdrawn or changed before it was taken", offer[93:91]));
    offered = rst_n && dec_cb_valid && !dec_cb_ready;
    offer = descriptor_payload();
    req_fired = rst_n && dec_req_valid && dec_req_ready;
    if (req_fired) begin
      if (current.last && current.slot >= 0)
        slot_last_read[current.slot] = longint'(cycle);
      current.issued = now;
      outstanding.push_back(current);
      dec_reads_issued++;
    end
  end

  always @(negedge clk) begin
    dec_cb_ready = !dec_cb_hold && ((dec_cb_stall_pct == 0) || (($urandom % 100) >= dec_cb_stall_pct)) &&
                   (dec_cb_period == 0 || now % dec_cb_period >= dec_cb_period - dec_cb_open);
    if (dec_abort) begin
      dec_abort = 0;
      pending.delete();
      if (!req_fired)
        dec_req_valid = 0;
    end
    if (req_fired) begin
      req_fired = 0;
      dec_req_valid = 0;
      dec_req_last = 0;
    end
    if (!dec_req_valid && dec_reads_enabled) begin
      bit go;
      go = (dec_req_gap_pct == 0) || (($urandom % 100) >= dec_req_gap_pct);
      if (go && dec_extra_slice.size() > 0) begin
        current = '0;
        current.slot = -1;
        current.slice = dec_extra_slice.pop_front();
        current.addr = dec_extra_addr.pop_front();
        current.expect_err = 1;
      end else if (go && pending.size() > 0 && pending[0].due <= now) begin
        current = pending.pop_front();
      end else
        go = 0;
      if (go) begin
        dec_req_valid = 1;
        dec_req_slice = 3'(current.slice);
        dec_req_addr = 11'(current.addr);
        dec_req_last = 1'(current.last);
      end
    end
  end

endmodule
