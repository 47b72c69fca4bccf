// Standalone testbench of one combining slice, driven at its own ports
module harq_slice_tb;

  import harq_pkg::*;
  import harq_tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int ROWS = 256;
  localparam int ROW_WORDS = 8;
  localparam int FREE_SLACK = 4;
  localparam int SETUP_CYCLES = 6;
  localparam int RESPONSE_CYCLES = 4;
  localparam int READ_CYCLES = 2;
  localparam int DRAIN_CYCLES = 7;
  localparam int DONE_CYCLES = 20;
  localparam int CYCLE_LIMIT = 40000;

  typedef enum {LOAD_NONE, LOAD_EMPTY, LOAD_PRIOR, LOAD_DRAINED} load_kind_t;

  // Clock
  logic clk = 1'b0;
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Slice ports
  logic        rst_n = 1'b0;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic [48:0] cfg_thresh;
  logic [55:0] cfg_level;
  logic        blk_valid;
  logic [20:0] blk_e;
  logic [14:0] blk_k0;
  logic [14:0] blk_ncb;
  logic [3:0]  blk_qm;
  logic [14:0] blk_fill_start;
  logic [13:0] blk_fill_len;
  logic        blk_ndi;
  logic        blk_release;
  logic        llr_valid;
  logic        llr_ready;
  logic [63:0] llr_data;
  logic [7:0]  llr_mask;
  logic        llr_close;
  logic        load_valid;
  logic        load_ready;
  logic        load_last;
  logic        load_empty;
  logic [63:0] load_data;
  logic [10:0] load_addr;
  logic        rd_valid;
  logic [10:0] rd_addr;
  logic        rd_last;
  logic        rd_rsp_valid;
  logic        rd_rsp_err;
  logic [63:0] rd_rsp_data;
  logic        drain_valid;
  logic        drain_ready;
  logic        drain_last;
  logic [10:0] drain_addr;
  logic [63:0] drain_data;
  logic        st_free;
  logic        st_done;
  logic        st_busy;
  logic        st_err;
  logic [10:0] st_span_first;
  logic [11:0] st_span_count;
  logic [10:0] st_wspan_first;
  logic [11:0] st_wspan_count;

  harq_slice dut (.*);

  // Random source
  logic [31:0] random_state;

  function automatic int random_below(int bound);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(bound));
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    random_state = xorshift(random_state);
    word[31:0] = random_state;
    random_state = xorshift(random_state);
    word[63:32] = random_state;
    return word;
  endfunction

  // Reference of the block in the slice
  seg_t block;
  int block_length;
  int llr_beats;
  logic [7:0] llr_value [POSITIONS];
  logic [3:0] expected_code [POSITIONS];
  bit written [WORDS_MAX];
  bit loaded [WORDS_MAX];
  int drain_order [$];
  int load_order [$];
  bit load_empty_beat;
  int llr_next;
  int load_next;
  logic [63:0] load_word [WORDS_MAX];
  logic [63:0] prior_word [WORDS_MAX];
  bit prior_held [WORDS_MAX];

  function automatic logic [63:0] expected_word(int w);
    logic [63:0] word;
    for (int lane = 0; lane < WORD_LLRS; lane++)
      word[4*lane +: 4] = expected_code[WORD_LLRS*w + lane];
    return word;
  endfunction

  // A load word as the slice keeps it: magnitude index 0 reads 0, and nothing at or past Ncb
  function automatic logic [3:0] prior_code(int w, int lane, logic [63:0] word);
    logic [3:0] code;
    code = word[4*lane +: 4];
    if (WORD_LLRS*w + lane >= block.ncb || code[2:0] == 3'd0)
      return 4'd0;
    return code;
  endfunction

  // A block closed early takes only its first received LLRs, the last beat with llr_close
  int block_received;

  function automatic void prepare_block(int qm, int length, int rv, load_kind_t load_kind, int lbrm_tbs = 0,
                                        bit zero_repeats = 0, int tbs = 256, int received = -1,
                                        bit zero_before_last = 0, int bg = 1);
    int first;
    int count;
    bit reached [POSITIONS];
    int last_llr [POSITIONS];
    seg_t previous;
    previous = block;
    block = segment(header_pack(tbs, qm, 1, rv, bg, int'(load_kind == LOAD_NONE), length, 0), lbrm_tbs != 0,
                    lbrm_tbs);
    if (!block.ok)
      fail($sformatf("test block Qm %0d E %0d rv %0d is not a valid block", qm, length, rv));
    block_length = length;
    block_received = (received < 0) ? length : received;
    llr_beats = (block_received + 7) / 8;
    for (int p = 0; p < POSITIONS; p++) begin
      expected_code[p] = 4'd0;
      reached[p] = 0;
    end
    for (int w = 0; w < WORDS_MAX; w++) begin
      written[w] = 0;
      loaded[w] = 0;
    end

    // Prior words: the stored span in circular order, without words of fillers alone
    load_order.delete();
    load_empty_beat = (load_kind == LOAD_EMPTY);
    if (load_kind == LOAD_PRIOR) begin
      span_clear();
      for (int w = 0; w < block.words; w++)
        span_set[w] = prior_held[w];
      span_set[block.words - 1] = 1;
      span_of(block.words, first, count);
      for (int i = 0; i < count; i++) begin
        int w;
        w = (first + i) % block.words;
        if (!filler_word(block, w)) begin
          load_order.push_back(w);
          load_word[w] = prior_held[w] ? prior_word[w] : random_word();
        end
      end
      load_word[block.words - 1] = random_word();
      for (int i = 0; i < load_order.size(); i += 5)
        load_word[load_order[i]][4*(i % WORD_LLRS) +: 4] = 4'h8;
    end

    // The store answers with the span of the previous block's drain, in that block's circular order and with the
    // filler words inside it sent as zero. This block's W plays no part in it.
    if (load_kind == LOAD_DRAINED) begin
      span_clear();
      foreach (drain_order[i])
        span_set[drain_order[i]] = 1;
      span_of(previous.words, first, count);
      for (int i = 0; i < count; i++) begin
        int w;
        w = (first + i) % previous.words;
        load_order.push_back(w);
        load_word[w] = span_set[w] ? prior_word[w] : '0;
      end
    end

    if (load_kind inside {LOAD_PRIOR, LOAD_DRAINED}) begin
      foreach (load_order[i]) begin
        int w;
        w = load_order[i];
        loaded[w] = 1;
        for (int lane = 0; lane < WORD_LLRS; lane++)
          expected_code[WORD_LLRS*w + lane] = prior_code(w, lane, load_word[w]);
      end
    end

    // LLRs of this transmission
    // With zero_repeats, every LLR after the first on a position is zero, and with zero_before_last every LLR
    // before the last. Code 0 leaves a code unchanged, so the result is the same in every order even where three
    // or more contributions meet.
    for (int n = 0; n < block_received; n++)
      last_llr[llr_position(block, length, n)] = n;
    for (int n = 0; n < block_received; n++) begin
      int position;
      llr_value[n] = 8'(random_below(256));
      position = llr_position(block, length, n);
      if (zero_repeats && reached[position])
        llr_value[n] = 8'd0;
      if (zero_before_last && last_llr[position] != n)
        llr_value[n] = 8'd0;
      reached[position] = 1;
      expected_code[position] = combine(expected_code[position], compress(int'($signed(llr_value[n]))));
      written[position / WORD_LLRS] = 1;
    end

    // Drain order: the written span, leaving out words of fillers alone
    span_clear();
    for (int w = 0; w < block.words; w++)
      span_set[w] = written[w];
    span_of(block.words, first, count);
    drain_order.delete();
    for (int i = 0; i < count; i++)
      if (!filler_word(block, (first + i) % block.words))
        drain_order.push_back((first + i) % block.words);

    // The store has nothing, and the beat's data and address must be ignored
    if (load_kind == LOAD_EMPTY) begin
      load_order.push_back(drain_order[0]);
      load_word[drain_order[0]] = 64'h7F7F_7F7F_7F7F_7F7F;
    end
  endfunction

  // Rows of the clear after a done block: those of its soft-bit span, or all of them where the span is empty or
  // wraps past W, or where a prior word landed at or above W and so lies in no span
  function automatic int span_rows(int first, int count, int words, bit outside);
    if (count == 0 || first + count > words || outside)
      return ROWS;
    return (first + count - 1) / ROW_WORDS - first / ROW_WORDS + 1;
  endfunction

  // Sampled state
  bit live;
  bit reset_seen;
  int clear_age = -1;
  int clear_rows = ROWS;
  int done_rows = ROWS;
  int span_clears;
  int full_clears;
  int start_age = -1;
  bit free_now;
  bit block_open;
  bit done_seen;
  int done_age = -1;
  bit busy_before;
  bit drain_offered;
  bit drain_contended;
  bit combine_last;
  int timed_reads;
  int timed_drains;
  bit load_complete;
  bit load_outside;
  bit last_read_answered;
  bit drain_finished;
  int llr_count;
  longint unsigned last_beat_cycle;
  bit block_new;
  int timed_dones;
  int done_latency_max;
  int drained;
  bit llr_fired;
  bit load_fired;
  bit drain_fired;
  bit read_error_expected;
  bit pending_valid [RESPONSE_CYCLES];
  bit pending_err [RESPONSE_CYCLES];
  bit pending_last [RESPONSE_CYCLES];
  int pending_addr [RESPONSE_CYCLES];

  function automatic void check_spans();
    int written_first;
    int written_count;
    int loaded_first;
    int loaded_count;
    int soft_first;
    int soft_count;
    span_clear();
    for (int w = 0; w < block.words; w++)
      span_set[w] = written[w];
    span_of(block.words, written_first, written_count);
    span_clear();
    for (int w = 0; w < block.words; w++)
      span_set[w] = loaded[w];
    span_of(block.words, loaded_first, loaded_count);
    span_clear();
    span_add(written_first, written_count, block.words);
    span_add(loaded_first, loaded_count, block.words);
    span_of(block.words, soft_first, soft_count);
    if (int'(st_wspan_first) != written_first || int'(st_wspan_count) != written_count)
      fail($sformatf("written span %0d + %0d, expected %0d + %0d", st_wspan_first, st_wspan_count,
                     written_first, written_count));
    if (int'(st_span_first) != soft_first || int'(st_span_count) != soft_count)
      fail($sformatf("soft-bit span %0d + %0d, expected %0d + %0d", st_span_first, st_span_count,
                     soft_first, soft_count));
  endfunction

  // Port checks, once a cycle
  always @(posedge clk) begin
    cycle++;
    llr_fired = llr_valid && llr_ready;
    load_fired = load_valid && load_ready;
    drain_fired = drain_valid && drain_ready;

    // Ready outputs in reset
    if (reset_seen && !live && (llr_ready || load_ready))
      fail($sformatf("llr_ready %b, load_ready %b in reset", llr_ready, load_ready));

    if (live) begin

      // Idle and documented values
      if (scan_out != '0)
        fail($sformatf("scan_out %h", scan_out));
      if (rd_rsp_data != '0 && !(rd_rsp_valid && !rd_rsp_err))
        fail($sformatf("rd_rsp_data %h outside an error-free response (rd_rsp_valid %b, rd_rsp_err %b)",
                       rd_rsp_data, rd_rsp_valid, rd_rsp_err));
      if (drain_valid && !st_done)
        fail("drain_valid outside the done state");
      if (int'(st_free) + int'(st_busy) + int'(st_done) > 1)
        fail($sformatf("st_free %b, st_busy %b, st_done %b", st_free, st_busy, st_done));
      if (st_err && block_received == block_length)
        fail("st_err without llr_close");

      // Read responses
      if (rd_rsp_valid != pending_valid[RESPONSE_CYCLES-1]) begin
        fail($sformatf("rd_rsp_valid %b, expected %b", rd_rsp_valid, pending_valid[RESPONSE_CYCLES-1]));
      end else if (rd_rsp_valid) begin
        int w;
        w = pending_addr[RESPONSE_CYCLES-1];
        if (rd_rsp_err != pending_err[RESPONSE_CYCLES-1])
          fail($sformatf("read of word %0d: rd_rsp_err %b, expected %b", w, rd_rsp_err,
                         pending_err[RESPONSE_CYCLES-1]));
        else if (!rd_rsp_err && rd_rsp_data != expected_word(w))
          fail($sformatf("read of word %0d: %h, expected %h", w, rd_rsp_data, expected_word(w)));
        if (pending_last[RESPONSE_CYCLES-1])
          last_read_answered = 1;
      end

      // Drain words
      if (drain_fired) begin
        if (drained >= drain_order.size()) begin
          fail($sformatf("drain word %0d past the written span", drain_addr));
        end else begin
          int w;
          w = drain_order[drained];
          if (int'(drain_addr) != w)
            fail($sformatf("drain word %0d at address %0d, expected %0d", drained, drain_addr, w));
          else if (drain_data != expected_word(w))
            fail($sformatf("drain of word %0d: %h, expected %h", w, drain_data, expected_word(w)));
          if (drain_last != (drained == drain_order.size() - 1))
            fail($sformatf("drain word %0d of %0d with drain_last %b", drained, drain_order.size(), drain_last));
          prior_word[int'(drain_addr)] = drain_data;
          prior_held[int'(drain_addr)] = 1;
        end
        drained++;
        if (drain_last)
          drain_finished = 1;
      end

      // Transfers into the block
      if (llr_fired) begin
        llr_count++;
        if (llr_count == llr_beats)
          last_beat_cycle = cycle;
      end
      if (load_fired && load_last)
        load_complete = 1;
      if (load_fired && !load_empty && int'(load_addr) >= block.words)
        load_outside = 1;

      // Set-up
      if (blk_valid) begin
        if (!st_free)
          fail("blk_valid without st_free");
        start_age = 0;
        free_now = 0;
      end else if (start_age >= 0) begin
        start_age++;
        if (start_age < SETUP_CYCLES && llr_ready)
          fail($sformatf("llr_ready %0d cycles after blk_valid", start_age));
        if (start_age == SETUP_CYCLES) begin
          if (!llr_ready)
            fail($sformatf("llr_ready low %0d cycles after blk_valid", SETUP_CYCLES));
          start_age = -1;
        end
      end

      // Done state
      if (st_done && block_open && !done_seen) begin
        done_seen = 1;
        done_age = 0;
        drain_contended = 0;
        if (!busy_before)
          fail("st_done rose without st_busy in the cycle before");
        if (llr_count < llr_beats || !load_complete)
          fail($sformatf("st_done after %0d of %0d LLR beats, load complete %b", llr_count, llr_beats,
                         load_complete));
        check_spans();

        // Done time of new data at Qm 8 without wrap
        if (block_new && block_received == block_length && block.qm == 8
            && block_length + block.fill_len <= block.ncb) begin
          int latency;
          latency = int'(cycle - last_beat_cycle);
          timed_dones++;
          if (latency > done_latency_max)
            done_latency_max = latency;
          if (verbose)
            $display("harq_slice_tb: st_done %0d cycles after the last LLR beat (E %0d, Ncb %0d)", latency,
                     block_length, block.ncb);
          if (latency > DONE_CYCLES)
            fail($sformatf("st_done %0d cycles after the last LLR beat, expected at most %0d", latency,
                           DONE_CYCLES));
        end

        if (verbose)
          $display("harq_slice_tb: done with the soft-bit span %0d + %0d of %0d words", st_span_first, st_span_count,
                   block.words);
        done_rows = span_rows(int'(st_span_first), int'(st_span_count), block.words, load_outside);
      end else if (done_age >= 0) begin
        done_age++;
      end

      // Timing after st_done
      // Reads from cycle READ_CYCLES on are answered with data. The done state follows st_done by at most three
      // cycles and the first drain word comes four cycles after it, unless a read took its bank first. Where the
      // combining outlasts the span unit (combine_last), st_done leads by exactly three cycles.
      if (done_age >= 0) begin
        if (rd_valid && done_age == READ_CYCLES && !read_error_expected)
          timed_reads++;
        if (rd_valid && done_age > READ_CYCLES)
          drain_contended = 1;
        if (drain_valid) begin
          if (verbose)
            $display("harq_slice_tb: first drain word %0d cycles after st_done, reads beside it %b", done_age,
                     drain_contended);
          if (!drain_contended && combine_last && done_age != DRAIN_CYCLES)
            fail($sformatf("first drain word %0d cycles after st_done, expected %0d", done_age, DRAIN_CYCLES));
          else if (!drain_contended && done_age > DRAIN_CYCLES)
            fail($sformatf("first drain word %0d cycles after st_done, expected at most %0d", done_age,
                           DRAIN_CYCLES));
          if (!drain_contended && combine_last)
            timed_drains++;
          drain_offered = 1;
          done_age = -1;
        end
      end

      // Clear and free
      if (block_open && ((last_read_answered && drain_finished) || blk_release)) begin
        clear_rows = blk_release ? ROWS : done_rows;
        if (blk_release || done_rows == ROWS)
          full_clears++;
        else
          span_clears++;
        block_open = 0;
        clear_age = 0;
        start_age = -1;
        done_age = -1;
      end else if (clear_age >= 0) begin
        if (st_free) begin
          if (clear_age < clear_rows)
            fail($sformatf("st_free %0d cycles into the clear of %0d rows", clear_age, clear_rows));
          if (verbose)
            $display("harq_slice_tb: st_free %0d cycles into the clear of %0d rows", clear_age, clear_rows);
          free_now = 1;
          clear_age = -1;
        end else if (clear_age >= clear_rows + FREE_SLACK) begin
          fail($sformatf("st_free still low %0d cycles into the clear of %0d rows", clear_age, clear_rows));
          clear_age = -1;
        end else begin
          clear_age++;
        end
      end else if (st_free && !free_now && !(start_age inside {0, 1})) begin
        fail("st_free outside the free state");
      end
    end

    // Reads in flight
    for (int i = RESPONSE_CYCLES - 1; i > 0; i--) begin
      pending_valid[i] = pending_valid[i-1];
      pending_err[i] = pending_err[i-1];
      pending_last[i] = pending_last[i-1];
      pending_addr[i] = pending_addr[i-1];
    end
    pending_valid[0] = rst_n && rd_valid;
    pending_err[0] = read_error_expected;
    pending_last[0] = rd_last;
    pending_addr[0] = int'(rd_addr);

    // Reset sampled at this edge
    if (!rst_n) begin
      reset_seen = 1;
      clear_age = -1;
      free_now = 0;
      for (int i = 0; i < RESPONSE_CYCLES; i++)
        pending_valid[i] = 0;
    end else if (!live && reset_seen) begin
      clear_age = 0;
      clear_rows = ROWS;
    end
    live = rst_n && reset_seen;
    busy_before = st_busy;

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d cycles", CYCLE_LIMIT));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Drain sink
  bit drain_stop;

  always @(negedge clk)
    drain_ready = reset_seen && !drain_stop && random_below(4) != 0;

  // Drivers, changed at the falling edge

  task automatic read_word(int w, bit last, bit error_expected);
    rd_valid = 1;
    rd_addr = 11'(w);
    rd_last = last;
    read_error_expected = error_expected;
    @(negedge clk);
    rd_valid = 0;
    rd_addr = '0;
    rd_last = 0;
    read_error_expected = 0;
  endtask

  // LLR beats up to llr_stop and load beats up to load_stop, side by side
  // At full rate both streams offer a beat in every cycle. Load beat pause_at waits pause cycles after the one before.
  task automatic send_streams(int llr_stop, int load_stop, bit last_at_stop, bit full_rate = 0, int pause_at = 0,
                              int pause = 0);
    int waited;
    waited = 0;
    while (llr_next < llr_stop || load_next < load_stop) begin
      if (!llr_valid && llr_next < llr_stop && (full_rate || random_below(4) != 0)) begin
        llr_valid = 1;
        for (int lane = 0; lane < LANES; lane++)
          if (LANES*llr_next + lane < block_received) begin
            llr_mask[lane] = 1;
            llr_data[8*lane +: 8] = llr_value[LANES*llr_next + lane];
          end
        llr_close = (block_received < block_length) && (llr_next == llr_beats - 1);
      end
      if (!load_valid && load_next < load_stop && (load_next != pause_at || waited >= pause)
          && (full_rate || random_below(3) != 0)) begin
        load_valid = 1;
        load_empty = load_empty_beat;
        load_addr = 11'(load_order[load_next]);
        load_data = load_word[load_order[load_next]];
        load_last = last_at_stop && (load_next == load_stop - 1);
      end
      @(negedge clk);
      waited++;
      if (llr_fired) begin
        llr_valid = 0;
        llr_mask = '0;
        llr_data = '0;
        llr_close = 0;
        llr_next++;
      end
      if (load_fired) begin
        load_valid = 0;
        load_empty = 0;
        load_last = 0;
        load_addr = '0;
        load_data = '0;
        load_next++;
        waited = 0;
      end
    end
  endtask

  task automatic start_block(load_kind_t load_kind);
    while (!free_now)
      @(negedge clk);
    block_open = 1;
    block_new = (load_kind == LOAD_NONE);
    done_seen = 0;
    drain_offered = 0;
    load_complete = (load_kind == LOAD_NONE);
    load_outside = 0;
    last_read_answered = 0;
    drain_finished = 0;
    llr_count = 0;
    drained = 0;
    llr_next = 0;
    load_next = 0;
    blk_valid = 1;
    blk_e = 21'(block_length);
    blk_k0 = 15'(block.k0);
    blk_ncb = 15'(block.ncb);
    blk_qm = 4'(block.qm);
    blk_fill_start = 15'(block.fill_start);
    blk_fill_len = 14'(block.fill_len);
    blk_ndi = (load_kind == LOAD_NONE);
    @(negedge clk);
    blk_valid = 0;
  endtask

  // Every word once, two reads past the buffer among them, and rd_last on the final one
  task automatic read_block();
    int order [$];
    for (int w = 0; w < block.words; w++)
      order.push_back(w);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int w;
      j = random_below(i + 1);
      w = order[i];
      order[i] = order[j];
      order[j] = w;
    end
    order.insert(random_below(order.size()), block.words);
    order.insert(random_below(order.size()), WORDS_MAX - 1);
    foreach (order[i]) begin
      while (random_below(5) == 0)
        @(negedge clk);
      read_word(order[i], i == order.size() - 1, order[i] >= block.words);
    end
  endtask

  // Done: a read in the earliest cycle that must be answered, reads beside the drain, then the clear
  // In about half the blocks, and in every combine_last block, the other reads wait for the first drain word, so
  // that its timing can be checked.
  int finished_blocks;

  task automatic finish_block();
    while (!done_seen)
      @(negedge clk);
    repeat (READ_CYCLES - 1)
      @(negedge clk);
    read_word(random_below(block.words), 0, 0);
    finished_blocks++;
    if (combine_last || random_below(2) == 0)
      while (!drain_offered)
        @(negedge clk);
    read_block();
    while (block_open)
      @(negedge clk);
    repeat (4)
      @(negedge clk);
    read_word(0, 0, 1);
  endtask

  task automatic run_block(int qm, int length, int rv, load_kind_t load_kind, int lbrm_tbs = 0,
                           bit zero_repeats = 0, int tbs = 256, int received = -1, bit zero_before_last = 0,
                           int bg = 1);
    prepare_block(qm, length, rv, load_kind, lbrm_tbs, zero_repeats, tbs, received, zero_before_last, bg);
    start_block(load_kind);

    // Combining, with reads that the slice must refuse
    if (load_kind inside {LOAD_PRIOR, LOAD_DRAINED})
      send_streams(0, load_order.size() / 2, 0);
    read_word(3, 0, 1);
    read_word(block.words, 0, 1);
    if (load_kind == LOAD_NONE) begin
      send_streams(llr_beats, 0, 0);
    end else begin
      send_streams(llr_beats, (load_kind == LOAD_EMPTY) ? 1 : (3 * load_order.size()) / 4, load_kind == LOAD_EMPTY);
      send_streams(llr_beats, load_order.size(), 1);
    end
    finish_block();
  endtask

  // A block released in its set-up with prior words just taken
  task automatic release_block();
    prepare_block(4, 800, 1, LOAD_PRIOR);
    start_block(LOAD_PRIOR);
    send_streams(0, (load_order.size() < 6) ? load_order.size() : 6, 0);
    blk_release = 1;
    @(negedge clk);
    blk_release = 0;
    repeat (20)
      @(negedge clk);
    read_word(1, 0, 1);
  endtask

  // A done block released before its first drain word transfers clears at once
  task automatic release_undrained();
    drain_stop = 1;
    prepare_block(2, 480, 0, LOAD_NONE);
    start_block(LOAD_NONE);
    send_streams(llr_beats, 0, 0);
    while (!done_seen)
      @(negedge clk);
    repeat (20)
      @(negedge clk);
    if (!drain_valid)
      fail("done block with its drain held: drain_valid low");
    blk_release = 1;
    @(negedge clk);
    blk_release = 0;
    while (!free_now && clear_age >= 0)
      @(negedge clk);
    if (drained != 0)
      fail($sformatf("%0d drain words transferred with drain_ready low", drained));
    drain_stop = 0;
  endtask

  // Written spans of blocks closed early, and a k0 among fillers that run to Ncb
  task automatic run_span_cases();
    run_block(4, 21104, 3, LOAD_NONE, 0, 0, 1939, 8);
    run_block(4, 888, 2, LOAD_NONE, 0, 0, 100, 24);
    run_block(8, 288, 2, LOAD_NONE, 0, 0, 25, 24);
    run_block(4, 20, 3, LOAD_NONE, 94, 0, 85);

    // Two rows that meet in word 11, so the word after each row's last word lies inside the other row
    run_block(2, 320, 0, LOAD_NONE, 0, 0, 24, 296);
  endtask

  // A retransmission after LBRM cut Ncb from 1,800 to 384 (W 113 to 24). The store answers with words 0 to 67 of
  // the first transmission, so 44 prior words land at or above the new W. The next block must find none of them,
  // in its reads outside its span or in its drain.
  task automatic run_shrunk_buffer();
    run_block(2, 1000, 0, LOAD_NONE);
    run_block(2, 400, 2, LOAD_DRAINED, 256, 1);
    if (!load_outside)
      fail("the retransmission at W 24 loaded no word at or above W");
    run_block(2, 480, 0, LOAD_NONE);
  endtask

  // Load slots beside direct writes
  // Rv 2 at Qm 8 and E 1,096 ends the last row at position 195 in word 12, just ahead of the filler words 13 to
  // 17, and no row reaches words 19 to 55. The row's last word leaves for the combiner some ten cycles after the
  // last LLR beat. We hold the load at word 12 until then, so that word 12 waits in a slot while the row's
  // read-modify-write of it is in flight, with word 18 (behind the frontier) in the other slot or already gone.
  // Word 19, untouched and in the bank of word 12, follows after gap cycles. Its direct write must not reach the
  // bank in the cycle of the slot's read, or word 12 loses the row's last LLRs.
  task automatic run_slot_banks(int wait_cycles, int gap);
    int length;
    int x;
    int hold;
    length = 1096;
    for (int w = 0; w < WORDS_MAX; w++) begin
      prior_held[w] = (w >= 2 && w <= 60);
      prior_word[w] = random_word();
    end
    prepare_block(8, length, 2, LOAD_PRIOR);
    x = llr_position(block, length, length - 1) / WORD_LLRS;
    hold = 0;
    while (load_order[hold] != x)
      hold++;
    start_block(LOAD_PRIOR);
    send_streams(llr_beats, hold, 0, 1);
    repeat (wait_cycles)
      @(negedge clk);
    if (verbose)
      $display("harq_slice_tb: cycle %0d, load at word %0d, %0d cycles after the LLRs, gap %0d", cycle, x,
               wait_cycles, gap);
    send_streams(llr_beats, load_order.size(), 1, 1, hold + 2, gap + 1);
    finish_block();
  endtask

  // Rows that come round the buffer a second time
  // At TBS 24 and rv 3, Ncb - F' is 320 and the rows start at ranks 271, 231, 191 and 151, so each row's first
  // wrap falls inside a beat with an odd number of entries left. E/Qm 600 then takes every row past the wrap a
  // second time, and the positions after it show whether the row's distance was reloaded right at the first one.
  // E/Qm stays below 640 to keep the short set-up. Only the last LLR on a position is nonzero, because with
  // three or more contributions the order is free.
  // Rows 6 and 7 take one entry a beat, so they only wrap from distance 0. At Qm 8 and E/Qm 372, row 7 starts at
  // rank 315, wraps after five LLRs and reaches rank 319 again 320 LLRs later, with 47 more to follow.
  task automatic run_second_wrap();
    run_block(2, 1200, 3, LOAD_NONE, 0, 0, 24, -1, 1);
    run_block(4, 2400, 3, LOAD_NONE, 0, 0, 24, -1, 1);
    run_block(8, 2976, 3, LOAD_NONE, 0, 0, 24, -1, 1);
  endtask

  // Aligned burst
  // TBS 8,424 on BG1 with TBS_LBRM 11,000 gives Ncb 16,500 and no fillers, and rv 2 puts k0 at word 504. At Qm 8
  // and E 8,192 each row then fills 64 whole words, and the eight rows' words at one column share a bank, ending in
  // bank 5. The LLRs come at full rate, so the time from the last beat to st_done is that of new data at its worst.
  task automatic run_aligned_burst();
    prepare_block(8, 8192, 2, LOAD_NONE, 11000, 0, 8424, -1, 0, 0);
    start_block(LOAD_NONE);
    read_word(3, 0, 1);
    send_streams(llr_beats, 0, 0, 1);
    finish_block();
  endtask

  // Eight rows on one position
  // E/Qm equals Ncb - F', so the row step is 0 and each word takes eight read-modify-writes in turn. Unlike the
  // other blocks, these fill bank queues and hold rows back on them. Without a load, whose last beats come after
  // the LLRs, the queues still hold words some 30 cycles after the span unit has finished.
  task automatic run_stacked(int lbrm_tbs, int rv, load_kind_t load_kind);
    seg_t shape;
    shape = segment(header_pack(256, 8, 1, 0, 1, 1, 8, 0), 1, lbrm_tbs);
    combine_last = (load_kind == LOAD_NONE);
    run_block(8, 8 * (shape.ncb - shape.fill_len), rv, load_kind, lbrm_tbs, 1);
    combine_last = 0;
  endtask

  // Retransmission whose prior words are every word of the block but those of fillers alone
  function automatic void prepare_retransmission(int qm, int length, int rv);
    for (int w = 0; w < WORDS_MAX; w++) begin
      prior_held[w] = 1;
      prior_word[w] = random_word();
    end
    prepare_block(qm, length, rv, LOAD_PRIOR);
    for (int w = 0; w < WORDS_MAX; w++)
      prior_held[w] = (w < block.words) && !filler_word(block, w);
    prepare_block(qm, length, rv, LOAD_PRIOR);
  endfunction

  // LLRs paused while the load goes on
  // The LLRs stop after beats beats, and the first half of the load follows at full rate, its first word delay
  // cycles late. Below 16 lanes both slots can then hold words that a row still has to fill, and such a word
  // leaves only with later LLRs, so the load must not wait for it. Both streams then finish at full rate.
  task automatic run_pause(int qm, int length, int rv, int beats, int delay);
    prepare_retransmission(qm, length, rv);
    if (verbose)
      $display("harq_slice_tb: pause at Qm %0d, E %0d, rv %0d after %0d beats, load %0d cycles late", qm, length,
               rv, beats, delay);
    start_block(LOAD_PRIOR);
    send_streams(beats, load_order.size() / 2, 0, 1, 0, delay);
    send_streams(llr_beats, load_order.size(), 1, 1);
    finish_block();
  endtask

  // The same pause ended by a forced release, then new data on the same words
  // The new data goes at Qm 2, because at Qm 8 its done time would be held to the figure of 16 lanes.
  task automatic run_release_mid(int qm, int length, int rv, int beats, int delay);
    prepare_retransmission(qm, length, rv);
    start_block(LOAD_PRIOR);
    send_streams(beats, load_order.size() / 2, 0, 1, 0, delay);
    blk_release = 1;
    @(negedge clk);
    blk_release = 0;
    repeat (4)
      @(negedge clk);
    run_block(2, length, rv, LOAD_NONE);
  endtask

  // Load behind the rows
  // Both streams run at full rate from the block start, the load delay cycles late, so that prior words meet the
  // row words as they issue.
  task automatic run_trailing(int qm, int length, int rv, int delay);
    prepare_retransmission(qm, length, rv);
    start_block(LOAD_PRIOR);
    send_streams(llr_beats, load_order.size(), 1, 1, 0, delay);
    finish_block();
  endtask

  int unsigned seed;
  string test_case;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", test_case))
      test_case = "mixed";
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ seed;
    quantizer_reset();

    // Inputs idle
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cfg_thresh = THRESH_RESET;
    cfg_level = LEVEL_RESET;
    blk_valid = 0;
    blk_e = '0;
    blk_k0 = '0;
    blk_ncb = '0;
    blk_qm = '0;
    blk_fill_start = '0;
    blk_fill_len = '0;
    blk_ndi = 0;
    blk_release = 0;
    llr_valid = 0;
    llr_data = '0;
    llr_mask = '0;
    llr_close = 0;
    load_valid = 0;
    load_last = 0;
    load_empty = 0;
    load_data = '0;
    load_addr = '0;
    rd_valid = 0;
    rd_addr = '0;
    rd_last = 0;
    read_error_expected = 0;
    for (int w = 0; w < WORDS_MAX; w++)
      prior_held[w] = 0;

    // Reset at its minimum length
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;

    // Reads before any block, in the clear and once free
    repeat (3)
      @(negedge clk);
    read_word(0, 0, 1);
    read_word(5, 0, 1);
    read_word(WORDS_MAX - 1, 0, 1);
    repeat (2)
      @(negedge clk);
    read_word(113, 0, 1);
    while (!free_now)
      @(negedge clk);
    read_word(0, 0, 1);
    @(negedge clk);
    read_word(1000, 0, 1);
    repeat (6)
      @(negedge clk);

    // Blocks
    if (test_case == "pause") begin
      for (int d = 0; d < 40; d++)
        run_pause(2 + 2 * (d % 4), 1200, d % 4, 10 + 3 * d, d % 9);
      run_pause(8, 1200, 3, 41, 3);
    end else if (test_case == "release_mid") begin
      for (int d = 0; d < 24; d++)
        run_release_mid(2 + 2 * (d % 4), 1200, d % 4, 10 + 3 * d, d % 9);
    end else if (test_case == "trailing") begin
      for (int d = 0; d < 40; d++)
        run_trailing(2 + 2 * (d % 4), (d % 4 == 2) ? 1200 : 1280, d % 4, 3 * d);
    end else if (test_case == "stacked") begin
      run_aligned_burst();
      run_aligned_burst();
      run_stacked(1078, 0, LOAD_NONE);
      run_stacked(1078, 2, LOAD_PRIOR);
      run_stacked(619, 3, LOAD_NONE);
      run_stacked(619, 1, LOAD_PRIOR);
      run_stacked(1200, 1, LOAD_NONE);
      run_stacked(1200, 3, LOAD_PRIOR);
      run_shrunk_buffer();
    end else begin
      run_block(2, 480, 0, LOAD_NONE);
      run_block(6, 720, 2, LOAD_EMPTY);
      run_block(8, 1024, 3, LOAD_PRIOR);
      release_block();
      run_block(4, 800, 1, LOAD_NONE);
      run_block(2, 1200, 2, LOAD_PRIOR);
      run_span_cases();
      for (int gap = 0; gap < 4; gap++)
        for (int wait_cycles = 12 - gap; wait_cycles < 15 - gap; wait_cycles++)
          run_slot_banks(wait_cycles, gap);
      release_undrained();
      run_second_wrap();
    end

    while (!free_now)
      @(negedge clk);
    repeat (8)
      @(negedge clk);
    $display("harq_slice_tb: %0d clears of a block's span rows, %0d of all 256 rows after a block or a release",
             span_clears, full_clears);
    $display("harq_slice_tb: %0d reads in cycle %0d after st_done, %0d drains exactly %0d cycles after it",
             timed_reads, READ_CYCLES, timed_drains, DRAIN_CYCLES);
    $display("harq_slice_tb: %0d new-data blocks at Qm 8 without wrap, st_done at most %0d cycles after the last LLR beat",
             timed_dones, done_latency_max);

    // A stacked block writes every word but those of fillers alone, so its span starts after the fillers and wraps
    // past W, and the slice clears all rows
    if (test_case != "stacked" && span_clears == 0)
      fail("no block ended with a clear of its span rows alone");
    if (timed_reads != finished_blocks)
      fail($sformatf("%0d reads %0d cycles after st_done in %0d blocks", timed_reads, READ_CYCLES, finished_blocks));
    if (test_case == "stacked" && timed_drains == 0)
      fail("no combine_last block drained without a read beside it");
    if (test_case == "stacked" && timed_dones == 0)
      fail("no new-data block at Qm 8 without wrap");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
