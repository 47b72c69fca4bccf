// Reference arithmetic, scoreboard and shared state of the harq_buffer testbench
package harq_tb_pkg;

  localparam int POSITIONS = 32768;
  localparam int WORDS_MAX = 2048;
  localparam int SLOTS = 40;
  localparam int MAX_PARTS = 10;
  localparam int TBS_MAX = 1277992;
  localparam int READ_LATENCY = 10;

  // Loop bounds are variables so that the simulator keeps these loops rolled where it inlines a function
  int lifting_base [8] = '{2, 3, 5, 7, 9, 11, 13, 15};
  int lifting_bases = 8;
  int quantizer_steps = 7;

  // Run state

  int accept_min16 [2];
  int accept_windows [2];
  int read_latency_max;
  int llr_valid_cycles [2];
  int llr_transfers [2];

  int unsigned errors;
  longint unsigned cycle;
  bit verbose;

  function automatic void accept_clear();
    accept_min16 = '{16, 16};
    accept_windows = '{0, 0};
    llr_valid_cycles = '{0, 0};
    llr_transfers = '{0, 0};
  endfunction

  // Failure messages are grouped by case and by their text up to the first colon, leaving out every word that is
  // a number (decimal or hex), and each group prints its first three. A flood of one kind of mismatch then cannot
  // hide the first message of a later case.
  localparam int FAIL_SHOWN_PER_KIND = 3;
  localparam int FAIL_SHOWN_MAX = 400;

  string fail_case = "";
  int unsigned fail_shown [string];
  int unsigned fail_lines;

  function automatic void case_begin(string name);
    fail_case = name;
  endfunction

  function automatic bit number_word(string word);
    for (int i = 0; i < word.len(); i++)
      if (!(word.getc(i) inside {["0":"9"], ["a":"f"], ["A":"F"], "+", "-", ",", ".", "(", ")"}))
        return 0;
    return 1;
  endfunction

  function automatic string fail_kind(string msg);
    string kind;
    string word;
    kind = {fail_case, "|"};
    word = "";
    for (int i = 0; i <= msg.len(); i++) begin
      byte c;
      c = (i < msg.len()) ? msg.getc(i) : " ";
      if (c == " " || c == ":") begin
        if (!number_word(word))
          kind = {kind, " ", word};
        word = "";
        if (c == ":")
          break;
      end else begin
        word = $sformatf("%s%c", word, c);
      end
    end
    return kind;
  endfunction

  function automatic void fail(string msg);
    string kind;
    errors++;
    kind = fail_kind(msg);
    if (!fail_shown.exists(kind))
      fail_shown[kind] = 0;
    fail_shown[kind]++;
    if (fail_lines >= FAIL_SHOWN_MAX)
      return;
    if (fail_shown[kind] <= FAIL_SHOWN_PER_KIND) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, msg);
      fail_lines++;
    end else if (fail_shown[kind] == FAIL_SHOWN_PER_KIND + 1) begin
      $display("harq_tb: later failures of the kind \"%s\" are not printed", kind);
      fail_lines++;
    end
  endfunction

  // Quantizer settings as the core holds them

  int thresh [1:7] = '{1, 4, 9, 18, 32, 52, 80};
  int level [0:7] = '{0, 2, 6, 12, 24, 40, 64, 96};
  bit lbrm_en;
  int tbs_lbrm;

  function automatic void quantizer_reset();
    thresh = '{1, 4, 9, 18, 32, 52, 80};
    level = '{0, 2, 6, 12, 24, 40, 64, 96};
  endfunction

  function automatic logic [3:0] compress(int x);
    int magnitude;
    int m;
    magnitude = (x < 0) ? -x : x;
    if (magnitude > 127)
      magnitude = 127;
    m = 0;
    for (int i = 1; i <= quantizer_steps; i++)
      if (magnitude >= thresh[i])
        m = i;
    return {(x < 0 && m != 0), 3'(m)};
  endfunction

  function automatic int expand(logic [3:0] code);
    return code[3] ? -level[code[2:0]] : level[code[2:0]];
  endfunction

  function automatic logic [3:0] combine(logic [3:0] old_code, logic [3:0] new_code);
    int sum;
    sum = expand(old_code) + expand(new_code);
    if (sum > 127)
      sum = 127;
    if (sum < -127)
      sum = -127;
    return compress(sum);
  endfunction

  // LLR generator, 32-bit xorshift

  function automatic logic [31:0] xorshift(logic [31:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  // Header fields

  typedef struct packed {
    int tbs;
    int qm;
    int layers;
    int rv;
    int bg;
    int ndi;
    int g;
    int proc;
    int rsvd;
  } header_t;

  function automatic header_t header_unpack(logic [63:0] word);
    header_t h;
    h.tbs = int'(word[20:0]);
    h.qm = int'(word[24:21]);
    h.layers = int'(word[27:25]);
    h.rv = int'(word[29:28]);
    h.bg = int'(word[30]);
    h.ndi = int'(word[31]);
    h.g = int'(word[52:32]);
    h.proc = int'(word[56:53]);
    h.rsvd = int'(word[63:57]);
    return h;
  endfunction

  function automatic logic [63:0] header_pack(int tbs, int qm, int layers, int rv, int bg, int ndi,
                                             int g, int proc);
    logic [63:0] word;
    word = '0;
    word[20:0] = 21'(tbs);
    word[24:21] = 4'(qm);
    word[27:25] = 3'(layers);
    word[29:28] = 2'(rv);
    word[30] = 1'(bg);
    word[31] = 1'(ndi);
    word[52:32] = 21'(g);
    word[56:53] = 4'(proc);
    return word;
  endfunction

  // Segmentation and rate matching

  typedef struct packed {
    int ok;
    int c;
    int kp;
    int zc;
    int k;
    int f;
    int ncb;
    int k0;
    int fill_start;
    int fill_len;
    int words;
    int qm;
    int layers;
    int g;
    int bg;
  } seg_t;

  function automatic int block_count(int tbs, int bg, output int b, output int bp);
    int kcb;
    int c;
    b = tbs + ((tbs > 3824) ? 24 : 16);
    kcb = bg ? 3840 : 8448;
    if (b <= kcb) begin
      bp = b;
      return 1;
    end
    c = (b + kcb - 25) / (kcb - 24);
    bp = b + 24 * c;
    return c;
  endfunction

  function automatic bit header_ok(logic [63:0] word, bit lbrm, int lbrm_tbs);
    header_t h;
    int b;
    int bp;
    int c;
    h = header_unpack(word);
    if (h.rsvd != 0)
      return 0;
    if (h.tbs < 24 || h.tbs > TBS_MAX)
      return 0;
    if (!(h.qm inside {2, 4, 6, 8}))
      return 0;
    if (h.layers < 1 || h.layers > 4)
      return 0;
    if (h.g == 0 || (h.g % (h.qm * h.layers)) != 0)
      return 0;
    if (lbrm && lbrm_tbs < h.tbs)
      return 0;
    c = block_count(h.tbs, h.bg, b, bp);
    if (c > 256 || (bp % c) != 0)
      return 0;
    if (h.g / (h.qm * h.layers) < c)
      return 0;
    return 1;
  endfunction


  function automatic int lifting_size(int kb, int kp);
    int best;
    best = 100000;
    for (int i = 0; i < lifting_bases; i++)
      for (int j = 0; j < lifting_bases; j++) begin
        int z;
        z = lifting_base[i] << j;
        if (z <= 384 && kb * z >= kp && z < best)
          best = z;
      end
    return best;
  endfunction

  function automatic seg_t segment(logic [63:0] word, bit lbrm, int lbrm_tbs);
    seg_t s;
    header_t h;
    int b;
    int bp;
    int kb;
    int n;
    longint nref;
    int fill_end;
    int numerator;
    s = '0;
    h = header_unpack(word);
    s.ok = header_ok(word, lbrm, lbrm_tbs);
    if (!s.ok)
      return s;
    s.c = block_count(h.tbs, h.bg, b, bp);
    s.kp = bp / s.c;
    if (h.bg == 0)
      kb = 22;
    else if (b > 640)
      kb = 10;
    else if (b > 560)
      kb = 9;
    else if (b > 192)
      kb = 8;
    else
      kb = 6;
    s.zc = lifting_size(kb, s.kp);
    s.k = (h.bg ? 10 : 22) * s.zc;
    s.f = s.k - s.kp;
    n = (h.bg ? 50 : 66) * s.zc;
    s.ncb = n;
    if (lbrm) begin
      nref = (64'(lbrm_tbs) * 3) / (2 * s.c);
      if (nref < n)
        s.ncb = int'(nref);
    end
    case (h.rv)
      0: numerator = 0;
      1: numerator = h.bg ? 13 : 17;
      2: numerator = h.bg ? 25 : 33;
      default: numerator = h.bg ? 43 : 56;
    endcase
    s.k0 = int'((64'(numerator) * s.ncb) / ((h.bg ? 50 : 66) * s.zc)) * s.zc;
    s.fill_start = s.kp - 2 * s.zc;
    fill_end = s.k - 2 * s.zc;
    if (fill_end > s.ncb)
      fill_end = s.ncb;
    s.fill_len = (fill_end > s.fill_start) ? fill_end - s.fill_start : 0;
    s.words = (s.ncb + 15) / 16;
    s.qm = h.qm;
    s.layers = h.layers;
    s.g = h.g;
    s.bg = h.bg;
    return s;
  endfunction

  function automatic int block_e(seg_t s, int r);
    int symbols;
    int gamma;
    symbols = s.g / (s.layers * s.qm);
    gamma = symbols % s.c;
    if (r <= s.c - gamma - 1)
      return s.layers * s.qm * (symbols / s.c);
    return s.layers * s.qm * ((symbols + s.c - 1) / s.c);
  endfunction

  function automatic int block_offset(seg_t s, int r);
    int sum;
    sum = 0;
    for (int i = 0; i < r; i++)
      sum += block_e(s, i);
    return sum;
  endfunction

  function automatic int rank_of(seg_t s, int position);
    int over;
    over = position - s.fill_start;
    if (over < 0)
      over = 0;
    if (over > s.fill_len)
      over = s.fill_len;
    return position - over;
  endfunction

  // Buffer position of LLR n of a block: row n mod Qm, column n div Qm
  function automatic int llr_position(seg_t s, int e, int n);
    int e_index;
    int rank;
    e_index = (n % s.qm) * (e / s.qm) + n / s.qm;
    rank = (rank_of(s, s.k0) + e_index) % (s.ncb - s.fill_len);
    return (rank < s.fill_start) ? rank : rank + s.fill_len;
  endfunction

  function automatic bit filler_word(seg_t s, int w);
    int top;
    top = 16 * w + 16;
    if (top > s.ncb)
      top = s.ncb;
    for (int p = 16 * w; p < top; p++)
      if (p < s.fill_start || p >= s.fill_start + s.fill_len)
        return 0;
    return 1;
  endfunction

  // Spans: the complement of the longest circular run of absent words

  bit span_set [WORDS_MAX];

  function automatic void span_clear();
    for (int w = 0; w < WORDS_MAX; w++)
      span_set[w] = 0;
  endfunction

  function automatic void span_add(int first, int count, int total);
    for (int i = 0; i < count; i++)
      span_set[(first + i) % total] = 1;
  endfunction

  function automatic void span_of(int total, output int first, output int count);
    int members;
    int start;
    int run_start;
    int best_start;
    int best_length;
    int w;
    members = 0;
    start = -1;
    for (int i = 0; i < total; i++)
      if (span_set[i]) begin
        members++;
        if (start < 0)
          start = i;
      end
    if (members == 0) begin
      first = 0;
      count = 0;
      return;
    end
    if (members == total) begin
      first = 0;
      count = total;
      return;
    end
    best_start = 0;
    best_length = 0;
    run_start = -1;
    w = (start + 1) % total;
    for (int i = 0; i < total; i++) begin
      if (!span_set[w]) begin
        if (run_start < 0)
          run_start = w;
      end else if (run_start >= 0) begin
        int length;
        length = (w - run_start + total) % total;
        if (length > best_length || (length == best_length && run_start < best_start)) begin
          best_start = run_start;
          best_length = length;
        end
        run_start = -1;
      end
      w = (w + 1) % total;
    end
    first = (best_start + best_length) % total;
    count = total - best_length;
  endfunction

  // HARQ store contents, by {cw, proc, block, word}

  logic [63:0] store_word [int];
  bit store_held [int];
  bit store_skip_filler;

  function automatic int store_key(int cw, int proc, int block, int w);
    return (((cw * 16 + proc) * 256 + block) * WORDS_MAX) + w;
  endfunction

  function automatic void store_invalidate(int cw, int proc);
    int keys [$];
    foreach (store_word[key])
      if (key / (256 * WORDS_MAX) == cw * 16 + proc)
        keys.push_back(key);
    foreach (keys[i]) begin
      store_word.delete(keys[i]);
      store_held.delete(keys[i]);
    end
  endfunction

  // The words that the store sends for one block, in order
  function automatic void store_answer(int cw, int proc, int block, seg_t s,
                                       ref int addr_list [$], ref logic [63:0] data_list [$]);
    int first;
    int count;
    addr_list.delete();
    data_list.delete();
    span_clear();
    for (int w = 0; w < s.words; w++)
      if (store_held.exists(store_key(cw, proc, block, w)))
        span_set[w] = 1;
    span_of(s.words, first, count);
    for (int i = 0; i < count; i++) begin
      int w;
      int key;
      w = (first + i) % s.words;
      key = store_key(cw, proc, block, w);
      if (store_skip_filler && filler_word(s, w))
        continue;
      addr_list.push_back(w);
      data_list.push_back(store_word.exists(key) ? store_word[key] : 64'h0);
    end
  endfunction

  // Transport blocks in flight, one entry per codeword and process

  seg_t tb_seg [2][16];
  int tb_serial [2][16];
  bit tb_ndi [2][16];
  bit inval_seen [2][16];

  // Pairs whose invalidate a core reset may have cut off; their next header is taken as new data
  bit inval_lost [2][16];

  // Serials of the transport blocks taken as new data, per pair, in the order of their invalidates, and the
  // serial of the last one whose invalidate has transferred
  int inval_order [2][16][$];
  int inval_serial [2][16];

  // Scoreboard slots, one per code block transmission

  typedef struct packed {
    int cw;
    int proc;
    int block;
    int serial;
    int ndi;
    int err;
    int last;
    int wspan_first;
    int wspan_count;
    int lspan_first;
    int lspan_count;
    int span_first;
    int span_count;
    int drain_words;
    int slice;
  } slot_t;

  bit slot_used [SLOTS];
  slot_t slot_info [SLOTS];
  seg_t slot_seg [SLOTS];
  bit slot_described [SLOTS];
  bit slot_read_done [SLOTS];
  bit slot_drained [SLOTS];
  int slot_drain_beat [SLOTS];
  int slot_drain_list [SLOTS][$];
  logic [MAX_PARTS*4-1:0] slot_parts [SLOTS][POSITIONS];
  logic [3:0] slot_part_count [SLOTS][POSITIONS];
  logic [15:0] slot_allowed [SLOTS][POSITIONS];
  bit slot_written [SLOTS][WORDS_MAX];
  bit slot_loaded [SLOTS][WORDS_MAX];
  int slots_open;
  int blocks_checked;

  // Cycles of each block's last LLR beat, of the last beat of its load and of the first beat of its drain, -1
  // until seen. A block closed by a header rather than by llrN_last ends at that header.
  longint slot_llr_end [SLOTS];
  longint slot_load_end [SLOTS];
  longint slot_drain_start [SLOTS];
  longint slot_last_read [SLOTS];
  bit slot_load_bound [SLOTS];
  bit slot_ends_at_header [SLOTS];
  int end_slot [2][$];
  int end_beat [2][$];
  int header_ended_slot [2] = '{-1, -1};
  int header_ended_serial [2];

  int slice_slot [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};

  function automatic int slot_open(int cw, int proc, int block, seg_t s, int ndi, int serial);
    int id;
    id = -1;
    for (int i = 0; i < SLOTS; i++)
      if (!slot_used[i]) begin
        id = i;
        break;
      end
    if (id < 0) begin
      fail("scoreboard has no free slot");
      return 0;
    end
    slot_used[id] = 1;
    slots_open++;
    slot_info[id] = '0;
    slot_info[id].cw = cw;
    slot_info[id].proc = proc;
    slot_info[id].block = block;
    slot_info[id].serial = serial;
    slot_info[id].ndi = ndi;
    slot_info[id].last = (block == s.c - 1);
    slot_info[id].slice = -1;
    slot_seg[id] = s;
    slot_described[id] = 0;
    slot_read_done[id] = 0;
    slot_drained[id] = 0;
    slot_drain_beat[id] = 0;
    slot_drain_list[id].delete();
    slot_llr_end[id] = -1;
    slot_load_end[id] = -1;
    slot_drain_start[id] = -1;
    slot_last_read[id] = -1;
    slot_load_bound[id] = 0;
    slot_ends_at_header[id] = 0;
    for (int p = 0; p < 16 * s.words; p++) begin
      slot_parts[id][p] = '0;
      slot_part_count[id][p] = '0;
    end
    for (int w = 0; w < s.words; w++) begin
      slot_written[id][w] = 0;
      slot_loaded[id][w] = 0;
    end
    return id;
  endfunction

  function automatic void slot_add(int id, int position, logic [3:0] code);
    int n;
    n = int'(slot_part_count[id][position]);
    if (n >= MAX_PARTS) begin
      fail($sformatf("position %0d takes more than %0d contributions", position, MAX_PARTS));
      return;
    end
    slot_parts[id][position][4*n +: 4] = code;
    slot_part_count[id][position] = 4'(n + 1);
  endfunction

  function automatic void slot_add_llr(int id, int position, logic [3:0] code);
    slot_add(id, position, code);
    slot_written[id][position / 16] = 1;
  endfunction

  function automatic void slot_add_prior(int id, int w, logic [63:0] data);
    slot_loaded[id][w] = 1;
    for (int i = 0; i < 16; i++)
      if (16 * w + i < slot_seg[id].ncb && data[4*i +: 4] != 4'h0)
        slot_add(id, 16 * w + i, data[4*i +: 4]);
  endfunction

  logic [15:0] reach [1 << MAX_PARTS];

  // Every code that some combine order gives, from a cleared position
  function automatic logic [15:0] outcomes(logic [MAX_PARTS*4-1:0] parts, int n);
    int full;
    if (n == 0)
      return 16'h0001;
    full = (1 << n) - 1;
    for (int set = 0; set <= full; set++)
      reach[set] = '0;
    reach[0] = 16'h0001;
    for (int set = 0; set < full; set++)
      for (int a = 0; a < 16; a++)
        if (reach[set][a])
          for (int i = 0; i < n; i++)
            if (!set[i])
              reach[set | (1 << i)][combine(4'(a), parts[4*i +: 4])] = 1'b1;
    return reach[full];
  endfunction

  function automatic void slot_finish(int id, int err);
    seg_t s;
    int first;
    int count;
    s = slot_seg[id];
    slot_info[id].err = err;
    for (int p = 0; p < 16 * s.words; p++)
      slot_allowed[id][p] = outcomes(slot_parts[id][p], int'(slot_part_count[id][p]));
    span_clear();
    for (int w = 0; w < s.words; w++)
      span_set[w] = slot_written[id][w];
    span_of(s.words, first, count);
    slot_info[id].wspan_first = first;
    slot_info[id].wspan_count = count;
    for (int i = 0; i < count; i++)
      if (!filler_word(s, (first + i) % s.words))
        slot_drain_list[id].push_back((first + i) % s.words);
    slot_info[id].drain_words = slot_drain_list[id].size();
    span_clear();
    for (int w = 0; w < s.words; w++)
      span_set[w] = slot_loaded[id][w];
    span_of(s.words, first, count);
    slot_info[id].lspan_first = first;
    slot_info[id].lspan_count = count;
    span_clear();
    span_add(slot_info[id].wspan_first, slot_info[id].wspan_count, s.words);
    span_add(slot_info[id].lspan_first, slot_info[id].lspan_count, s.words);
    span_of(s.words, first, count);
    slot_info[id].span_first = first;
    slot_info[id].span_count = count;
  endfunction

  function automatic void slot_close(int id);
    if (slot_used[id]) begin
      slot_used[id] = 0;
      slots_open--;
      blocks_checked++;
    end
  endfunction

  // The oldest open slot of a block that the decoder has not taken yet
  function automatic int slot_find(int cw, int proc, int block, bit described);
    int best;
    best = -1;
    for (int i = 0; i < SLOTS; i++)
      if (slot_used[i] && slot_info[i].cw == cw && slot_info[i].proc == proc &&
          slot_info[i].block == block && slot_described[i] == described)
        if (best < 0 || slot_info[i].serial < slot_info[best].serial)
          best = i;
    return best;
  endfunction

  function automatic int slot_find_drain(int cw, int proc, int block);
    int best;
    best = -1;
    for (int i = 0; i < SLOTS; i++)
      if (slot_used[i] && !slot_drained[i] && slot_info[i].cw == cw && slot_info[i].proc == proc &&
          slot_info[i].block == block)
        if (best < 0 || slot_info[i].serial < slot_info[best].serial)
          best = i;
    return best;
  endfunction

  // Input ends

  function automatic void llr_beat_taken(int cw, int beat, bit last);
    while (end_beat[cw].size() > 0 && end_beat[cw][0] <= beat) begin
      int id;
      id = end_slot[cw].pop_front();
      void'(end_beat[cw].pop_front());
      if (slot_ends_at_header[id] && !last) begin
        header_ended_slot[cw] = id;
        header_ended_serial[cw] = slot_info[id].serial;
      end else
        slot_llr_end[id] = longint'(cycle);
    end
  endfunction

  function automatic void header_taken(int cw);
    if (header_ended_slot[cw] >= 0 && slot_used[header_ended_slot[cw]] &&
        slot_info[header_ended_slot[cw]].serial == header_ended_serial[cw])
      slot_llr_end[header_ended_slot[cw]] = longint'(cycle);
    header_ended_slot[cw] = -1;
  endfunction

  // The slot that a block load request answers: the oldest open transmission of that block still without one
  function automatic int slot_bind_load(int cw, int proc, int block);
    int best;
    best = -1;
    for (int i = 0; i < SLOTS; i++)
      if (slot_used[i] && !slot_info[i].ndi && !slot_load_bound[i] && slot_info[i].cw == cw &&
          slot_info[i].proc == proc && slot_info[i].block == block)
        if (best < 0 || slot_info[i].serial < slot_info[best].serial)
          best = i;
    if (best >= 0)
      slot_load_bound[best] = 1;
    return best;
  endfunction

  // A load request waits until every older transmission of its block has ended its drain at the port and taken
  // the decoder's last read. The store applies drain beats after requests of the same cycle, so a drain that ends
  // in the request's cycle is still open here.
  function automatic void check_load_after_older(int id, logic [13:0] tag);
    for (int i = 0; i < SLOTS; i++)
      if (i != id && slot_used[i] && slot_info[i].cw == slot_info[id].cw && slot_info[i].proc == slot_info[id].proc &&
          slot_info[i].block == slot_info[id].block && slot_info[i].serial < slot_info[id].serial) begin
        if (!slot_drained[i])
          fail($sformatf("load request %h before the drain of the older transmission of its block ended at the port",
                         tag));
        if (slot_last_read[i] < 0)
          fail($sformatf("load request %h before the decoder's last read of the older transmission of its block",
                         tag));
      end
  endfunction

  function automatic longint slot_input_end(int id);
    if (slot_llr_end[id] < 0)
      return -1;
    if (slot_info[id].ndi)
      return slot_llr_end[id];
    if (slot_load_end[id] < 0)
      return -1;
    return (slot_load_end[id] > slot_llr_end[id]) ? slot_load_end[id] : slot_llr_end[id];
  endfunction

  // Descriptors follow the order in which the blocks became done. A block whose drain had started was done by
  // then, and one whose input had not ended was not, so the first must be described ahead of the second.
  function automatic void check_descriptor_order(int id);
    longint ended;
    ended = slot_input_end(id);
    if (ended < 0)
      fail($sformatf("descriptor of cw %0d proc %0d block %0d before its last input", slot_info[id].cw,
                     slot_info[id].proc, slot_info[id].block));
    for (int i = 0; i < SLOTS; i++)
      if (i != id && slot_used[i] && !slot_described[i] && slot_drain_start[i] >= 0 &&
          slot_drain_start[i] < ended)
        fail($sformatf("descriptor of cw %0d proc %0d block %0d ahead of cw %0d proc %0d block %0d, whose drain started %0d cycles before the last input of the first",
                       slot_info[id].cw, slot_info[id].proc, slot_info[id].block, slot_info[i].cw,
                       slot_info[i].proc, slot_info[i].block, ended - slot_drain_start[i]));
  endfunction

  function automatic void slot_retire(int id);
    if (slot_used[id] && slot_read_done[id] && slot_drained[id]) begin
      if (slot_info[id].slice >= 0 && slice_slot[slot_info[id].slice] == id)
        slice_slot[slot_info[id].slice] = -1;
      slot_close(id);
    end
  endfunction

  function automatic bit code_allowed(int id, int position, logic [3:0] code);
    if (position >= slot_seg[id].ncb)
      return code == 4'h0;
    return slot_allowed[id][position][code];
  endfunction

  function automatic bit llr_allowed(int id, int position, logic [7:0] llr);
    if (position >= slot_seg[id].ncb)
      return llr == 8'h00;
    for (int c = 0; c < 16; c++)
      if (slot_allowed[id][position][c] && 8'(expand(4'(c))) == llr)
        return 1;
    return 0;
  endfunction

  function automatic logic [3:0] one_code(int id, int position);
    if (position >= slot_seg[id].ncb)
      return 4'h0;
    for (int c = 0; c < 16; c++)
      if (slot_allowed[id][position][c])
        return 4'(c);
    return 4'h0;
  endfunction

  // The answer to a request that waits for every older transmission of the block: the store's present words, with
  // each transmission still in flight applied in turn, after its transport block's invalidate where that is still
  // to come
  bit project_prior;

  function automatic void projected_answer(int cw, int proc, int block, seg_t s, int serial,
                                           ref int addr_list [$], ref logic [63:0] data_list [$]);
    logic [63:0] word [int];
    int older [$];
    int first;
    int count;
    addr_list.delete();
    data_list.delete();
    for (int w = 0; w < s.words; w++)
      if (store_held.exists(store_key(cw, proc, block, w)))
        word[w] = store_word.exists(store_key(cw, proc, block, w)) ? store_word[store_key(cw, proc, block, w)] : '0;
    for (int i = 0; i < SLOTS; i++)
      if (slot_used[i] && !slot_drained[i] && slot_info[i].cw == cw && slot_info[i].proc == proc &&
          slot_info[i].block == block && slot_info[i].serial < serial)
        older.push_back(i);
    older.sort() with (slot_info[item].serial);
    foreach (older[k]) begin
      int id;
      id = older[k];
      if (slot_info[id].ndi && inval_serial[cw][proc] < slot_info[id].serial)
        word.delete();
      foreach (slot_drain_list[id][j]) begin
        int w;
        logic [63:0] data;
        w = slot_drain_list[id][j];
        for (int lane = 0; lane < 16; lane++) begin
          if (16 * w + lane < slot_seg[id].ncb && $countones(slot_allowed[id][16 * w + lane]) != 1)
            fail($sformatf("projected prior: position %0d of the older transmission has more than one outcome",
                           16 * w + lane));
          data[4*lane +: 4] = one_code(id, 16 * w + lane);
        end
        word[w] = data;
      end
    end
    span_clear();
    foreach (word[w])
      span_set[w] = 1;
    span_of(s.words, first, count);
    for (int i = 0; i < count; i++) begin
      int w;
      w = (first + i) % s.words;
      if (store_skip_filler && filler_word(s, w))
        continue;
      addr_list.push_back(w);
      data_list.push_back(word.exists(w) ? word[w] : 64'h0);
    end
  endfunction

  // Expected counters, as the core counts them

  int hdr_reject [2];
  int short_count [2];

  // A stream that stops before G LLRs without llrN_last is counted in SHORT only when the next header ends it
  // (Interface of the soft-bit combining buffer, section Codeword streams). short_count takes it when the job
  // starts, so it is discounted while the stream stays open.
  int short_discount [2];
  bit stream_open [2];
  int long_count [2];
  int stale_count;
  int serial_slot [int];

  // Opens one scoreboard slot for every block that the stream reaches; returns the first slot
  function automatic int expect_tb(int cw, logic [63:0] hdr, logic [31:0] llr_seed, int llrs_sent, int serial);
    seg_t s;
    header_t h;
    logic [31:0] state;
    int offset;
    int first_slot;
    int addr_list [$];
    logic [63:0] data_list [$];
    s = segment(hdr, lbrm_en, tbs_lbrm);
    h = header_unpack(hdr);
    first_slot = -1;
    if (!s.ok) begin
      hdr_reject[cw]++;
      serial_slot[serial] = -1;
      return -1;
    end
    if (inval_lost[cw][h.proc])
      h.ndi = 1;
    tb_seg[cw][h.proc] = s;
    tb_serial[cw][h.proc] = serial;
    tb_ndi[cw][h.proc] = h.ndi;
    if (h.ndi) begin
      inval_seen[cw][h.proc] = 0;
      inval_order[cw][h.proc].push_back(serial);
    end
    if (llrs_sent > 8 * ((h.g + 7) / 8))
      long_count[cw] += llrs_sent / 8 - (h.g + 7) / 8;
    if (llrs_sent > h.g)
      llrs_sent = h.g;
    state = llr_seed;
    offset = 0;
    end_slot[cw].delete();
    end_beat[cw].delete();
    for (int r = 0; r < s.c; r++) begin
      int e;
      int got;
      int id;
      e = block_e(s, r);
      if (offset >= llrs_sent && !(e == 0 && llrs_sent == h.g))
        break;
      got = (llrs_sent - offset < e) ? llrs_sent - offset : e;
      id = slot_open(cw, h.proc, r, s, h.ndi, serial);
      if (first_slot < 0)
        first_slot = id;
      if (!h.ndi) begin
        if (project_prior)
          projected_answer(cw, h.proc, r, s, serial, addr_list, data_list);
        else
          store_answer(cw, h.proc, r, s, addr_list, data_list);
        foreach (addr_list[i])
          slot_add_prior(id, addr_list[i], data_list[i]);
      end
      for (int n = 0; n < got; n++) begin
        state = xorshift(state);
        slot_add_llr(id, llr_position(s, e, n), compress(int'($signed(state[31:24]))));
      end
      slot_finish(id, got < e);
      if (got > 0) begin
        end_slot[cw].push_back(id);
        end_beat[cw].push_back((offset + got - 1) / 8);
        slot_ends_at_header[id] = got < e;
      end
      offset += e;
    end
    if (llrs_sent < h.g)
      short_count[cw]++;
    serial_slot[serial] = first_slot;
    return first_slot;
  endfunction

  // Block 0 of a transport block expected again from the store's present contents, for a transmission whose load
  // is answered after an older transmission of the block has drained
  function automatic void slot_refill(int id, logic [31:0] llr_seed, int llrs_sent);
    seg_t s;
    int e;
    int got;
    logic [31:0] state;
    int addr_list [$];
    logic [63:0] data_list [$];
    s = slot_seg[id];
    e = block_e(s, 0);
    got = (llrs_sent < e) ? llrs_sent : e;
    for (int p = 0; p < 16 * s.words; p++) begin
      slot_parts[id][p] = '0;
      slot_part_count[id][p] = '0;
    end
    for (int w = 0; w < s.words; w++) begin
      slot_written[id][w] = 0;
      slot_loaded[id][w] = 0;
    end
    slot_drain_list[id].delete();
    if (!slot_info[id].ndi) begin
      store_answer(slot_info[id].cw, slot_info[id].proc, 0, s, addr_list, data_list);
      foreach (addr_list[i])
        slot_add_prior(id, addr_list[i], data_list[i]);
    end
    state = llr_seed;
    for (int n = 0; n < got; n++) begin
      state = xorshift(state);
      slot_add_llr(id, llr_position(s, e, n), compress(int'($signed(state[31:24]))));
    end
    slot_finish(id, got < e);
  endfunction

  // Stream jobs

  typedef struct packed {
    logic [63:0] hdr;
    logic [31:0] seed;
    int beats;
    int last_at_end;
    int serial;
    int gap_before;
  } llr_job_t;

  llr_job_t llr_jobs [2][$];
  int llr_jobs_done [2];
  int llr_gap_pct [2];
  int llr_beats_sent [2];
  bit llr_abort [2];

  // The source holds valid low from this data beat of its job on, while it is not negative
  int llr_pause_beat [2] = '{-1, -1};
  bit drain_cut;
  bit drain_hold;

  // Back-pressure settings, in percent of cycles held off

  int dec_cb_stall_pct;
  int dec_req_gap_pct;
  int load_req_stall_pct;
  int load_gap_pct;
  int drain_stall_pct;
  int load_latency;
  int load_delay;
  bit load_hold;

  // Address and data of the beat that answers a request with load_empty; a negative address gives the default
  int load_empty_addr = -1;
  logic [63:0] load_empty_data;

  // Decoder controls

  bit dec_hold_last;
  bit dec_read_tail;
  bit dec_read_all;
  bit dec_skip_filler;
  int dec_read_words [$];
  bit dec_reads_enabled = 1;
  bit dec_abort;
  bit dec_cb_hold;

  // With a period set, dec_cb_ready is high only in the last dec_cb_open cycles of every period
  int dec_cb_period;
  int dec_cb_open = 1;

  // Each block's reads wait this many cycles after its descriptor
  int dec_keep_cycles;
  int dec_reads_issued;
  int dec_err_reads;
  int dec_extra_slice [$];
  int dec_extra_addr [$];

  // Store and drain counters

  int load_requests;
  int flush_requests;
  int flush_answers;
  int drain_messages;
  int inval_messages;
  int drain_beats;
  int load_beats_sent;
  bit expect_flush;
  int load_tag_log [$];


endpackage
