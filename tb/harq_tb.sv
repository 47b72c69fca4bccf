`timescale 1ns/1ps

// Self-checking testbench of harq_buffer
module harq_tb;

  import harq_pkg::*;
  import harq_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int SETTLE_PCLK = 20;

  // Load start against the LLRs for the load from word 0: a negative offset holds the LLRs back after the header
  // and a positive one holds the load back after its request, in cycles. With the load taken at one beat in two,
  // offsets -57 to -27 bring word 17 to the slice from before its first LLR beat to about 25 cycles after it, and
  // offsets 0 to 12 do the same for a slice that takes a load beat every cycle.
  int load_front_offset [] = '{-57, -54, -51, -48, -45, -42, -39, -36, -33, -30, -27, 0, 6, 12};

  // Clocks and resets

  real period_ns = 0.943;
  real pclk_phase_ns;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic preset_n = 0;
  string test;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(pclk_phase_ns);
    forever #5.0 pclk = ~pclk;
  end

  // Design

  logic        llr0_valid, llr0_ready, llr0_hdr, llr0_last;
  logic [63:0] llr0_data;
  logic        llr1_valid, llr1_ready, llr1_hdr, llr1_last;
  logic [63:0] llr1_data;
  logic        load_req_valid, load_req_ready;
  logic [13:0] load_req_tag;
  logic        load_valid, load_ready, load_last, load_empty;
  logic [63:0] load_data;
  logic [10:0] load_addr;
  logic [13:0] load_tag;
  logic        dec_req_valid, dec_req_ready, dec_req_last;
  logic [2:0]  dec_req_slice;
  logic [10:0] dec_req_addr;
  logic        dec_rsp_valid, dec_rsp_err;
  logic [127:0] dec_rsp_data;
  logic        dec_cb_valid, dec_cb_ready, dec_cb_cw, dec_cb_last, dec_cb_err, dec_cb_bg;
  logic [2:0]  dec_cb_slice;
  logic [3:0]  dec_cb_proc;
  logic [7:0]  dec_cb_block;
  logic [8:0]  dec_cb_zc;
  logic [13:0] dec_cb_k, dec_cb_fill;
  logic [14:0] dec_cb_ncb;
  logic [10:0] dec_cb_span_first;
  logic [11:0] dec_cb_span_count;
  logic        drain_valid, drain_ready, drain_last, drain_inval, drain_cw, drain_ndi;
  logic [3:0]  drain_proc;
  logic [7:0]  drain_block;
  logic [10:0] drain_addr, drain_span_first;
  logic [11:0] drain_span_count;
  logic [63:0] drain_data;
  logic        apb_sel, apb_enable, apb_write, apb_ready, apb_slverr;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata, apb_rdata;
  logic [SCAN_PORTS-1:0] scan_out;

  harq_buffer dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .preset_n(preset_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out),
    .llr0_valid(llr0_valid), .llr0_ready(llr0_ready), .llr0_hdr(llr0_hdr), .llr0_last(llr0_last),
    .llr0_data(llr0_data),
    .llr1_valid(llr1_valid), .llr1_ready(llr1_ready), .llr1_hdr(llr1_hdr), .llr1_last(llr1_last),
    .llr1_data(llr1_data),
    .load_req_valid(load_req_valid), .load_req_ready(load_req_ready), .load_req_tag(load_req_tag),
    .load_valid(load_valid), .load_ready(load_ready), .load_last(load_last), .load_empty(load_empty),
    .load_data(load_data), .load_addr(load_addr), .load_tag(load_tag),
    .dec_req_valid(dec_req_valid), .dec_req_ready(dec_req_ready), .dec_req_slice(dec_req_slice),
    .dec_req_addr(dec_req_addr), .dec_req_last(dec_req_last),
    .dec_rsp_valid(dec_rsp_valid), .dec_rsp_err(dec_rsp_err), .dec_rsp_data(dec_rsp_data),
    .dec_cb_valid(dec_cb_valid), .dec_cb_ready(dec_cb_ready), .dec_cb_slice(dec_cb_slice),
    .dec_cb_cw(dec_cb_cw), .dec_cb_proc(dec_cb_proc), .dec_cb_block(dec_cb_block),
    .dec_cb_last(dec_cb_last), .dec_cb_err(dec_cb_err), .dec_cb_bg(dec_cb_bg), .dec_cb_zc(dec_cb_zc),
    .dec_cb_k(dec_cb_k), .dec_cb_fill(dec_cb_fill), .dec_cb_ncb(dec_cb_ncb),
    .dec_cb_span_first(dec_cb_span_first), .dec_cb_span_count(dec_cb_span_count),
    .drain_valid(drain_valid), .drain_ready(drain_ready), .drain_last(drain_last),
    .drain_inval(drain_inval), .drain_cw(drain_cw), .drain_proc(drain_proc), .drain_block(drain_block),
    .drain_ndi(drain_ndi), .drain_addr(drain_addr), .drain_span_first(drain_span_first),
    .drain_span_count(drain_span_count), .drain_data(drain_data),
    .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write), .apb_addr(apb_addr),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr)
  );

  // Bench components

  harq_tb_llr_source #(.CW(0)) u_llr0 (
    .clk(clk), .ready(llr0_ready), .valid(llr0_valid), .hdr(llr0_hdr), .last(llr0_last), .data(llr0_data)
  );

  harq_tb_llr_source #(.CW(1)) u_llr1 (
    .clk(clk), .ready(llr1_ready), .valid(llr1_valid), .hdr(llr1_hdr), .last(llr1_last), .data(llr1_data)
  );

  harq_tb_store u_store (
    .clk(clk), .rst_n(rst_n),
    .load_req_valid(load_req_valid), .load_req_ready(load_req_ready), .load_req_tag(load_req_tag),
    .load_valid(load_valid), .load_ready(load_ready), .load_last(load_last), .load_empty(load_empty),
    .load_data(load_data), .load_addr(load_addr), .load_tag(load_tag),
    .drain_valid(drain_valid), .drain_ready(drain_ready), .drain_last(drain_last),
    .drain_inval(drain_inval), .drain_cw(drain_cw), .drain_proc(drain_proc), .drain_block(drain_block),
    .drain_ndi(drain_ndi), .drain_addr(drain_addr), .drain_span_first(drain_span_first),
    .drain_span_count(drain_span_count), .drain_data(drain_data)
  );

  harq_tb_decoder u_decoder (
    .clk(clk), .rst_n(rst_n),
    .dec_req_valid(dec_req_valid), .dec_req_ready(dec_req_ready), .dec_req_slice(dec_req_slice),
    .dec_req_addr(dec_req_addr), .dec_req_last(dec_req_last),
    .dec_rsp_valid(dec_rsp_valid), .dec_rsp_err(dec_rsp_err), .dec_rsp_data(dec_rsp_data),
    .dec_cb_valid(dec_cb_valid), .dec_cb_ready(dec_cb_ready), .dec_cb_slice(dec_cb_slice),
    .dec_cb_cw(dec_cb_cw), .dec_cb_proc(dec_cb_proc), .dec_cb_block(dec_cb_block),
    .dec_cb_last(dec_cb_last), .dec_cb_err(dec_cb_err), .dec_cb_bg(dec_cb_bg), .dec_cb_zc(dec_cb_zc),
    .dec_cb_k(dec_cb_k), .dec_cb_fill(dec_cb_fill), .dec_cb_ncb(dec_cb_ncb),
    .dec_cb_span_first(dec_cb_span_first), .dec_cb_span_count(dec_cb_span_count)
  );

  harq_tb_apb u_apb (
    .pclk(pclk), .preset_n(preset_n), .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write), .apb_addr(apb_addr),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr)
  );

  harq_tb_reset_check #(.CORE_MIN(CORE_RESET_CYCLES), .APB_MIN(APB_RESET_CYCLES)) u_reset_check (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .preset_n(preset_n),
    .llr0_ready(llr0_ready), .llr1_ready(llr1_ready), .load_ready(load_ready),
    .load_req_valid(load_req_valid), .dec_req_ready(dec_req_ready), .dec_rsp_valid(dec_rsp_valid),
    .dec_rsp_err(dec_rsp_err), .dec_cb_valid(dec_cb_valid), .dec_cb_slice(dec_cb_slice),
    .dec_cb_last(dec_cb_last), .dec_cb_err(dec_cb_err), .drain_valid(drain_valid), .drain_last(drain_last),
    .drain_inval(drain_inval), .apb_ready(apb_ready), .apb_slverr(apb_slverr)
  );

  harq_tb_protocol u_protocol (
    .clk(clk), .rst_n(rst_n), .preset_n(preset_n),
    .llr0_valid(llr0_valid), .llr0_ready(llr0_ready), .llr0_hdr(llr0_hdr), .llr0_data(llr0_data),
    .llr1_valid(llr1_valid), .llr1_ready(llr1_ready), .llr1_hdr(llr1_hdr), .llr1_data(llr1_data),
    .load_req_valid(load_req_valid), .load_req_ready(load_req_ready), .load_req_tag(load_req_tag),
    .load_valid(load_valid), .load_ready(load_ready), .load_tag(load_tag),
    .drain_valid(drain_valid), .drain_ready(drain_ready), .drain_last(drain_last), .drain_inval(drain_inval),
    .drain_cw(drain_cw), .drain_proc(drain_proc), .drain_block(drain_block)
  );

  always @(posedge clk) begin
    cycle++;
    if (verbose && cycle % 500 == 0)
      $display("harq_tb: cycle %0d llr_ready %b%b llr_valid %b%b load_req_valid %b load_ready %b dec_cb_valid %b drain_valid %b apb_ready %b",
               cycle, llr0_ready, llr1_ready, llr0_valid, llr1_valid, load_req_valid, load_ready, dec_cb_valid,
               drain_valid, apb_ready);
  end

  // Expected counters, as the core counts them

  int serial_next = 1;

  task automatic counters_clear();
    short_discount = '{0, 0};
    stream_open = '{0, 0};
    hdr_reject = '{0, 0};
    short_count = '{0, 0};
    long_count = '{0, 0};
    stale_count = 0;
    dec_err_reads = 0;
  endtask

  // Stale load beats: everything up to the flush's answer after a core reset
  bit awaiting_flush;

  always @(posedge clk)
    if (rst_n && load_valid && load_ready) begin
      if (awaiting_flush)
        stale_count++;
      if (awaiting_flush && u_protocol.ends_flush(load_tag))
        awaiting_flush = 0;
    end

  // Transport blocks

  // Queues one transport block; beats below zero sends the whole codeword
  // The stream source builds the block expectations when it starts the job; serial names the job
  function automatic void send(int cw, logic [63:0] hdr, logic [31:0] llr_seed, int beats, bit last_at_end,
                               int gap_before, output int serial);
    llr_job_t job;
    job = '0;
    job.hdr = hdr;
    job.seed = llr_seed;
    job.beats = (beats < 0) ? (int'(hdr[52:32]) + 7) / 8 : beats;
    job.last_at_end = last_at_end;
    job.serial = serial_next++;
    job.gap_before = gap_before;
    serial = job.serial;
    llr_jobs[cw].push_back(job);
  endfunction

  function automatic void send_tb(int cw, logic [63:0] hdr, logic [31:0] llr_seed);
    int unused;
    send(cw, hdr, llr_seed, -1, 1, 0, unused);
  endfunction

  // The first blocks of a transport block: the stream stops at a block boundary without llrN_last
  function automatic void send_blocks(int cw, logic [63:0] hdr, logic [31:0] llr_seed, int blocks);
    seg_t s;
    int unused;
    s = segment(hdr, lbrm_en, tbs_lbrm);
    send(cw, hdr, llr_seed, block_offset(s, blocks) / 8, 0, 0, unused);
  endfunction

  function automatic logic [31:0] random_seed();
    logic [31:0] value;
    value = $urandom;
    return (value == 0) ? 32'h1 : value;
  endfunction

  // Waiting

  function automatic bit bench_idle();
    return llr_jobs[0].size() == 0 && llr_jobs[1].size() == 0 && !llr0_valid && !llr1_valid &&
           slots_open == 0;
  endfunction

  string idle_what;
  int idle_limit;
  event idle_report;

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!bench_idle()) begin
      idle_what = what;
      idle_limit = limit;
      ->idle_report;
      @(posedge clk);
    end
  endtask

  always @(idle_report) begin
    fail($sformatf("%s: not finished after %0d cycles (%0d blocks open, streams %0d %0d)", idle_what, idle_limit,
                   slots_open, llr_jobs[0].size() + int'(llr0_valid), llr_jobs[1].size() + int'(llr1_valid)));
    for (int i = 0; i < SLOTS; i++)
      if (slot_used[i])
        $display("  open: cw %0d proc %0d block %0d described %0d read %0d drained %0d slice %0d",
                 slot_info[i].cw, slot_info[i].proc, slot_info[i].block, slot_described[i],
                 slot_read_done[i], slot_drained[i], slot_info[i].slice);
  end

  task automatic wait_serial(int serial, output int id);
    while (!serial_slot.exists(serial))
      @(posedge clk);
    id = serial_slot[serial];
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pclk_cycles(int n);
    repeat (n) @(posedge pclk);
  endtask

  // Resets

  task automatic drop_traffic();
    for (int cw = 0; cw < 2; cw++)
      llr_jobs[cw].delete();
    llr_abort = '{1, 1};
    dec_abort = 1;
    for (int i = 0; i < SLOTS; i++)
      slot_used[i] = 0;
    slots_open = 0;
    for (int s = 0; s < 8; s++)
      slice_slot[s] = -1;
    for (int cw = 0; cw < 2; cw++)
      for (int p = 0; p < 16; p++)
        inval_order[cw][p].delete();
  endtask

  // Core reset of exactly the given length in clk cycles; blocks in flight are lost
  // Transfers go on for up to 3 cycles after rst_n falls, so the scoreboard lets go of the blocks later
  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 0;
    for (int cw = 0; cw < 2; cw++)
      llr_jobs[cw].delete();
    llr_abort = '{1, 1};
    dec_abort = 1;
    repeat (4) @(negedge clk);
    drop_traffic();
    drain_cut = 1;
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    counters_clear();
    expect_flush = 1;
    awaiting_flush = 1;
    rst_n = 1;
  endtask

  task automatic core_reset(int length = CORE_RESET_CYCLES);
    core_reset_begin();
    repeat (length - 5) @(negedge clk);
    core_reset_end();
  endtask

  task automatic apb_reset_begin();
    @(negedge pclk);
    preset_n = 0;
  endtask

  task automatic apb_reset_end();
    @(negedge pclk);
    preset_n = 1;
    lbrm_en = 0;
    tbs_lbrm = 0;
    quantizer_reset();
  endtask

  task automatic apb_reset(int length = APB_RESET_CYCLES);
    apb_reset_begin();
    repeat (length - 1) @(negedge pclk);
    apb_reset_end();
  endtask

  // Settings

  task automatic set_lbrm(bit enable, int value);
    u_apb.write(REG_LBRM, 32'(value));
    u_apb.write(REG_CTRL, {31'b0, enable});
    pclk_cycles(SETTLE_PCLK);
    lbrm_en = enable;
    tbs_lbrm = value;
  endtask

  function automatic logic [31:0] pack4(int a, int b, int c, int d);
    return {1'b0, 7'(d), 1'b0, 7'(c), 1'b0, 7'(b), 1'b0, 7'(a)};
  endfunction

  task automatic set_quantizer(int new_thresh [1:7], int new_level [0:7]);
    u_apb.write(REG_THRESH_LO, pack4(new_thresh[1], new_thresh[2], new_thresh[3], new_thresh[4]));
    u_apb.write(REG_THRESH_HI, pack4(new_thresh[5], new_thresh[6], new_thresh[7], 0));
    u_apb.write(REG_LEVEL_LO, pack4(new_level[0], new_level[1], new_level[2], new_level[3]));
    u_apb.write(REG_LEVEL_HI, pack4(new_level[4], new_level[5], new_level[6], new_level[7]));
    pclk_cycles(SETTLE_PCLK);
    thresh = new_thresh;
    level = new_level;
  endtask

  // A call right after traffic waits for the status crossing; one made once the counters have been still for
  // SETTLE_PCLK cycles can pass settle = 0
  task automatic check_counters(string where, bit settle = 1);
    if (settle)
      pclk_cycles(SETTLE_PCLK);
    u_apb.check(REG_HDR_REJECT, {16'(hdr_reject[1]), 16'(hdr_reject[0])}, {where, " HDR_REJECT"});
    u_apb.check(REG_SHORT, {16'(short_count[1] - short_discount[1]), 16'(short_count[0] - short_discount[0])},
                {where, " SHORT"});
    u_apb.check(REG_LONG, {16'(long_count[1]), 16'(long_count[0])}, {where, " LONG"});
    u_apb.check(REG_STALE, 32'(stale_count), {where, " STALE"});
    u_apb.check(REG_RD_ERR, 32'(dec_err_reads), {where, " RD_ERR"});
  endtask

  function automatic longint settle_cycles();
    return longint'($ceil(SETTLE_PCLK * 10.0 / period_ns));
  endfunction

  // STATUS is read until it shows one of two values. The deadline gives the slices clear_cycles to reach that
  // state and the status crossing SETTLE_PCLK cycles more to report it.
  task automatic await_status(logic [31:0] expected, logic [31:0] alternate, int clear_cycles, string where);
    longint deadline;
    logic [31:0] value;
    deadline = longint'(cycle) + clear_cycles + settle_cycles();
    forever begin
      u_apb.read(REG_STATUS, value);
      if (value === expected || value === alternate)
        break;
      if (longint'(cycle) > deadline) begin
        fail($sformatf("%s STATUS (%h) reads %h, expected %h", where, REG_STATUS, value, expected));
        break;
      end
    end
  endtask

  task automatic check_all_free(string where, int clear_cycles = 0);
    await_status(32'h0000_00FF, 32'h0000_00FF, clear_cycles, where);
  endtask

  // STATUS is read until at least seven slices are free and only the one that is not free may be busy or done.
  // That slice is returned, or -1 when all eight are free.
  task automatic await_others_free(int clear_cycles, string where, output int slice);
    longint deadline;
    logic [31:0] value;
    logic [7:0] taken;
    deadline = longint'(cycle) + clear_cycles + settle_cycles();
    slice = -1;
    forever begin
      u_apb.read(REG_STATUS, value);
      taken = ~value[7:0];
      if (value[31:24] == 8'h00 && $countones(taken) <= 1 && (value[15:8] & ~taken) == 8'h00 &&
          (value[23:16] & ~taken) == 8'h00) begin
        for (int s = 0; s < 8; s++)
          if (taken[s])
            slice = s;
        break;
      end
      if (longint'(cycle) > deadline) begin
        fail($sformatf("%s STATUS (%h) reads %h, expected at least seven slices free", where, REG_STATUS, value));
        break;
      end
    end
  endtask

  // Clear time after a RELEASE. The write takes up to 16 pclk to reach the core and the slice then clears for
  // 256 cycles. STATUS follows within 16 pclk more, and the read that shows it takes 2, both inside the
  // SETTLE_PCLK that await_status adds.
  localparam int SLICE_CLEAR_CYCLES = 256;
  localparam int CROSSING_PCLK = 16;

  function automatic int release_cycles();
    return SLICE_CLEAR_CYCLES + int'($ceil(CROSSING_PCLK * 10.0 / period_ns));
  endfunction

  // Reference against the model's vectors

  logic [327:0] segmentation_records [0:1023];
  logic [19:0] compress_records [0:1023];
  logic [83:0] case_records [0:8191];

  function automatic void check_reference_vectors();
    int count;
    int checked;
    for (int i = 0; i < 1024; i++) begin
      segmentation_records[i] = '1;
      compress_records[i] = '1;
    end
    $readmemh("tests/cases/segmentation.hex", segmentation_records);
    $readmemh("tests/cases/compress.hex", compress_records);

    count = 0;
    checked = 0;
    quantizer_reset();
    for (int i = 0; i < 1024; i++) begin
      logic [19:0] record;
      record = compress_records[i];
      if (record === '1)
        break;
      count++;
      case (record[19:16])
        4'h0: if (compress(int'($signed(record[15:8]))) != record[3:0])
                fail($sformatf("reference compresses %0d to %h, vectors give %h", $signed(record[15:8]),
                               compress(int'($signed(record[15:8]))), record[3:0]));
        4'h1: if (8'(expand(record[11:8])) != record[7:0])
                fail($sformatf("reference expands %h to %0d, vectors give %0d", record[11:8],
                               expand(record[11:8]), $signed(record[7:0])));
        4'h2: if (combine(record[15:12], record[11:8]) != record[3:0])
                fail($sformatf("reference combines %h and %h to %h, vectors give %h", record[15:12], record[11:8],
                               combine(record[15:12], record[11:8]), record[3:0]));
        default: fail($sformatf("compress.hex record %h has an unknown type", record));
      endcase
    end
    if (count != 528)
      fail($sformatf("compress.hex: %0d records read, expected 528", count));

    count = 0;
    for (int i = 0; i < 1024; i++) begin
      logic [327:0] v;
      seg_t s;
      v = segmentation_records[i];
      if (v === '1)
        break;
      count++;
      s = segment(v[311:248], v[247:244] != 0, int'(v[243:220]));
      if (s.ok != int'(v[219:216])) begin
        fail($sformatf("segmentation case %0d: reference ok %0d, vectors %0d", v[327:312], s.ok, v[219:216]));
        continue;
      end
      if (!s.ok)
        continue;
      begin
        int r;
        int e;
        r = int'(v[203:196]);
        e = block_e(s, r);
        if (s.c != int'(v[215:204]) || s.kp != int'(v[195:180]) || s.zc != int'(v[179:168]) ||
            s.k != int'(v[167:152]) || s.f != int'(v[151:136]) || s.ncb != int'(v[135:120]) ||
            e != int'(v[119:96]) || s.k0 != int'(v[95:80]) || s.fill_start != int'(v[79:64]) ||
            s.fill_len != int'(v[63:48]) || s.words != int'(v[47:36]))
          fail($sformatf("segmentation case %0d block %0d: reference C %0d K' %0d Zc %0d K %0d F %0d Ncb %0d E %0d k0 %0d fill %0d+%0d W %0d, vectors %h",
                         v[327:312], r, s.c, s.kp, s.zc, s.k, s.f, s.ncb, e, s.k0, s.fill_start, s.fill_len,
                         s.words, v[215:0]));
        if (r < 3) begin
          int first;
          int span_count;
          int drain;
          span_clear();
          for (int n = 0; n < e; n++)
            span_set[llr_position(s, e, n) / 16] = 1;
          span_of(s.words, first, span_count);
          drain = 0;
          for (int w = 0; w < span_count; w++)
            if (!filler_word(s, (first + w) % s.words))
              drain++;
          if (first != int'(v[35:24]) || span_count != int'(v[23:12]) || drain != int'(v[11:0]))
            fail($sformatf("segmentation case %0d block %0d: reference span %0d+%0d drain %0d, vectors %0d+%0d %0d",
                           v[327:312], r, first, span_count, drain, v[35:24], v[23:12], v[11:0]));
          checked++;
        end
      end
    end
    if (count < 20)
      fail($sformatf("segmentation.hex: only %0d records read", count));
    $display("harq_tb: reference checked against %0d segmentation records (%0d spans)", count, checked);
  endfunction

  // One whole-block case of the vectors through the design; the scoreboard must agree with the vectors
  string case_file;
  int case_cw;
  int case_proc;
  int case_gap;
  int case_beats;
  int cases_asked;
  int cases_done;
  event case_event;
  event case_done_event;

  // A beat count below zero sends the whole codeword, and any other count stops the stream without llrN_last
  task automatic run_case(string file, int cw, int proc, int gap_before, int beats = -1);
    int ticket;
    case_file = file;
    case_cw = cw;
    case_proc = proc;
    case_gap = gap_before;
    case_beats = beats;
    ticket = cases_asked++;
    ->case_event;
    while (cases_done <= ticket)
      @(case_done_event);
  endtask

  initial begin
    forever begin
      while (cases_done >= cases_asked)
        @(case_event);
      case_runner(case_file, case_cw, case_proc, case_gap, case_beats);
      cases_done++;
      ->case_done_event;
    end
  end

  task automatic case_runner(string file, int cw, int proc, int gap_before, int beats);
    logic [63:0] parameter_value [0:31];
    logic [63:0] expected_word [0:2047];
    logic [63:0] hdr;
    int prior_count;
    int id;
    seg_t s;
    for (int i = 0; i < 8192; i++)
      case_records[i] = '1;
    $readmemh({"tests/cases/", file}, case_records);
    for (int i = 0; i < 32; i++)
      parameter_value[i] = '0;
    if (case_records[0] === '1) begin
      fail($sformatf("%s: no records read", file));
      return;
    end
    for (int i = 0; i < 8192 && case_records[i] !== '1; i++)
      if (case_records[i][83:80] == 4'h0)
        parameter_value[case_records[i][79:64] % 32] = case_records[i][63:0];
      else if (case_records[i][83:80] == 4'h3)
        expected_word[case_records[i][79:64] % 2048] = case_records[i][63:0];

    if ((parameter_value[1] != 0) != lbrm_en || (parameter_value[1] != 0 && int'(parameter_value[2]) != tbs_lbrm))
      fail($sformatf("%s needs LBRM %0d with TBS_LBRM %0d", file, parameter_value[1], parameter_value[2]));
    hdr = parameter_value[0];
    hdr[56:53] = 4'(proc);
    s = segment(hdr, lbrm_en, tbs_lbrm);
    tb_seg[cw][proc] = s;

    // Prior words as the store holds them
    prior_count = 0;
    for (int i = 0; i < 8192 && case_records[i] !== '1; i++)
      if (case_records[i][83:80] == 4'h2) begin
        if (prior_count == 0)
          store_invalidate(cw, proc);
        store_word[store_key(cw, proc, 0, int'(case_records[i][79:64]))] = case_records[i][63:0];
        store_held[store_key(cw, proc, 0, int'(case_records[i][79:64]))] = 1;
        prior_count++;
      end
    if (prior_count != int'(parameter_value[20]))
      fail($sformatf("%s: %0d prior words, parameters say %0d", file, prior_count, parameter_value[20]));

    send(cw, hdr, parameter_value[3][31:0], beats, beats < 0, gap_before, id);
    wait_serial(id, id);
    if (id < 0) begin
      fail($sformatf("%s: header rejected by the reference", file));
      return;
    end

    // Scoreboard against the vectors
    begin
      logic [15:0] listed [int];
      int drain_beats;
      if (block_e(s, 0) != int'(parameter_value[4]) || s.zc != int'(parameter_value[5]) ||
          s.k != int'(parameter_value[6]) || s.f != int'(parameter_value[7]) || s.ncb != int'(parameter_value[8]) ||
          s.k0 != int'(parameter_value[9]) || s.fill_start != int'(parameter_value[10]) ||
          s.fill_len != int'(parameter_value[11]) || s.words != int'(parameter_value[12]))
        fail($sformatf("%s: reference block parameters differ from the vectors", file));
      if (slot_info[id].wspan_first != int'(parameter_value[13]) || slot_info[id].wspan_count != int'(parameter_value[14]) ||
          slot_info[id].lspan_first != int'(parameter_value[15]) || slot_info[id].lspan_count != int'(parameter_value[16]) ||
          slot_info[id].span_first != int'(parameter_value[17]) || slot_info[id].span_count != int'(parameter_value[18]) ||
          slot_info[id].drain_words != int'(parameter_value[19]))
        fail($sformatf("%s: reference spans %0d+%0d %0d+%0d %0d+%0d drain %0d, vectors %0d+%0d %0d+%0d %0d+%0d %0d", file,
                       slot_info[id].wspan_first, slot_info[id].wspan_count, slot_info[id].lspan_first,
                       slot_info[id].lspan_count, slot_info[id].span_first, slot_info[id].span_count,
                       slot_info[id].drain_words, parameter_value[13], parameter_value[14], parameter_value[15],
                       parameter_value[16], parameter_value[17], parameter_value[18], parameter_value[19]));
      drain_beats = 0;
      for (int i = 0; i < 8192 && case_records[i] !== '1; i++) begin
        logic [83:0] v;
        v = case_records[i];
        if (v[83:80] == 4'h4) begin
          logic [15:0] mask;
          mask = '0;
          for (int j = 0; j < int'(v[63:60]); j++)
            mask[v[4*j +: 4]] = 1'b1;
          listed[int'(v[79:64])] = mask;
        end else if (v[83:80] == 4'h5) begin
          if (drain_beats >= slot_drain_list[id].size() || slot_drain_list[id][drain_beats] != int'(v[10:0]))
            fail($sformatf("%s: drain beat %0d of the reference differs from the vectors", file, drain_beats));
          drain_beats++;
        end
      end
      for (int w = 0; w < s.words; w++)
        for (int i = 0; i < 16; i++) begin
          int p;
          logic [15:0] want;
          logic [15:0] have;
          p = 16 * w + i;
          want = listed.exists(p) ? listed[p] : (16'h1 << expected_word[w][4*i +: 4]);
          have = (p < s.ncb) ? slot_allowed[id][p] : 16'h1;
          if (want != have)
            fail($sformatf("%s: position %0d, reference allows %h, vectors %h", file, p, have, want));
        end
      $display("harq_tb: %s matches the scoreboard (%0d order-dependent positions)", file, listed.size());
    end
  endtask

  // Every block of one transport block of the vectors on both codewords. The scoreboard must agree with the
  // vectors on the block parameters, the spans, the drain order and every word, and each block's drain must
  // leave out the words that hold only filler positions.
  logic [83:0] span_records [0:8191];
  bit span_listed [2][8][WORDS_MAX];
  int span_ids [2][8];

  task automatic run_span_case(string file);
    logic [63:0] hdr [2];
    logic [31:0] llr_seed [2];
    int proc [2];
    int serial [2];
    int blocks;
    int records;
    int checked;
    int unused;

    for (int i = 0; i < 8192; i++)
      span_records[i] = '1;
    $readmemh({"tests/cases/", file}, span_records);
    records = 0;
    blocks = 0;
    while (records < 8192 && span_records[records] !== '1) begin
      logic [83:0] v;
      v = span_records[records];
      if (v[83:80] == 4'h0 && v[78:76] == 3'd0 && v[75:64] == 12'h000)
        hdr[v[79]] = v[63:0];
      if (v[83:80] == 4'h0 && v[78:76] == 3'd0 && v[75:64] == 12'h003)
        llr_seed[v[79]] = v[31:0];
      if (v[83:80] == 4'h0 && v[75:64] == 12'h016)
        blocks = int'(v[63:0]);
      records++;
    end
    if (records == 0 || blocks == 0 || blocks > 8) begin
      fail($sformatf("%s: %0d records and %0d blocks read", file, records, blocks));
      return;
    end

    for (int cw = 0; cw < 2; cw++) begin
      proc[cw] = int'(hdr[cw][56:53]);
      for (int r = 0; r < 8; r++)
        for (int w = 0; w < WORDS_MAX; w++)
          span_listed[cw][r][w] = 0;
      send(cw, hdr[cw], llr_seed[cw], -1, 1, 0, serial[cw]);
    end
    for (int cw = 0; cw < 2; cw++) begin
      wait_serial(serial[cw], unused);
      for (int r = 0; r < blocks; r++) begin
        span_ids[cw][r] = slot_find(cw, proc[cw], r, 0);
        if (span_ids[cw][r] < 0) begin
          fail($sformatf("%s: no scoreboard block for codeword %0d block %0d", file, cw, r));
          return;
        end
      end
    end

    // Scoreboard against the vectors
    checked = 0;
    for (int i = 0; i < records; i++) begin
      logic [83:0] v;
      int cw;
      int r;
      int index;
      int id;
      int value;
      int have;
      seg_t s;
      v = span_records[i];
      cw = int'(v[79]);
      r = int'(v[78:76]);
      index = int'(v[75:64]);
      value = int'(v[31:0]);
      if (r >= blocks) begin
        fail($sformatf("%s: record %h names block %0d of %0d", file, v, r, blocks));
        continue;
      end
      id = span_ids[cw][r];
      s = slot_seg[id];
      case (v[83:80])
        4'h0: begin
          case (index)
            'h04: have = block_e(s, r);
            'h05: have = s.zc;
            'h06: have = s.k;
            'h07: have = s.f;
            'h08: have = s.ncb;
            'h09: have = s.k0;
            'h0A: have = s.fill_start;
            'h0B: have = s.fill_len;
            'h0C: have = s.words;
            'h0D: have = slot_info[id].wspan_first;
            'h0E: have = slot_info[id].wspan_count;
            'h11: have = slot_info[id].span_first;
            'h12: have = slot_info[id].span_count;
            'h13: have = slot_info[id].drain_words;
            'h16: have = s.c;
            default: have = value;
          endcase
          if (have != value)
            fail($sformatf("%s: codeword %0d block %0d parameter %h is %0d in the reference, %0d in the vectors",
                           file, cw, r, index, have, value));
        end
        4'h3: begin
          span_listed[cw][r][index] = 1;
          for (int lane = 0; lane < 16; lane++)
            if (slot_allowed[id][16 * index + lane] != (16'h1 << v[4*lane +: 4]))
              fail($sformatf("%s: codeword %0d block %0d position %0d, reference allows %h, vectors give %h", file,
                             cw, r, 16 * index + lane, slot_allowed[id][16 * index + lane], v[4*lane +: 4]));
          checked++;
        end
        4'h5: begin
          if (index >= slot_drain_list[id].size() || slot_drain_list[id][index] != int'(v[10:0]))
            fail($sformatf("%s: codeword %0d block %0d drain beat %0d differs from the vectors", file, cw, r, index));
          else if (filler_word(s, int'(v[10:0])))
            fail($sformatf("%s: codeword %0d block %0d drain lists word %0d, which holds only fillers", file, cw, r,
                           v[10:0]));
        end
        default: fail($sformatf("%s: record %h has an unknown type", file, v));
      endcase
    end

    // Words outside the written span stay zero, and the drain skips exactly the filler words inside it
    for (int cw = 0; cw < 2; cw++)
      for (int r = 0; r < blocks; r++) begin
        int id;
        int fillers;
        seg_t s;
        id = span_ids[cw][r];
        s = slot_seg[id];
        for (int w = 0; w < s.words; w++)
          if (!span_listed[cw][r][w])
            for (int lane = 0; lane < 16; lane++)
              if (slot_allowed[id][16 * w + lane] != 16'h1 && 16 * w + lane < s.ncb)
                fail($sformatf("%s: codeword %0d block %0d word %0d is outside the written span but not zero", file,
                               cw, r, w));
        fillers = 0;
        for (int k = 0; k < slot_info[id].wspan_count; k++)
          fillers += int'(filler_word(s, (slot_info[id].wspan_first + k) % s.words));
        if (fillers == 0 || slot_info[id].drain_words != slot_info[id].wspan_count - fillers)
          fail($sformatf("%s: codeword %0d block %0d drains %0d of %0d span words with %0d filler words", file, cw,
                         r, slot_info[id].drain_words, slot_info[id].wspan_count, fillers));
      end
    $display("harq_tb: %s matches the scoreboard (%0d blocks, %0d words)", file, 2 * blocks, checked);

    // Each drain has exactly the listed beats
    for (int cw = 0; cw < 2; cw++)
      for (int r = 0; r < blocks; r++) begin
        int id;
        int waited;
        id = span_ids[cw][r];
        waited = 0;
        while (slot_used[id] && !slot_drained[id] && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        if (!slot_drained[id] || slot_drain_beat[id] != slot_info[id].drain_words)
          fail($sformatf("%s: codeword %0d block %0d drained %0d beats, expected %0d", file, cw, r,
                         slot_drain_beat[id], slot_info[id].drain_words));
      end
  endtask

  // Runs

  function automatic int accept_min();
    return (accept_min16[0] < accept_min16[1]) ? accept_min16[0] : accept_min16[1];
  endfunction

  task automatic print_accept(string name);
    if (accept_windows[0] == 0 || accept_windows[1] == 0)
      fail($sformatf("%s: a stream never held valid for 16 cycles (%0d and %0d windows)", name,
                     accept_windows[0], accept_windows[1]));
    $display("FIGURE %s %0d", name, accept_min());
    $display("harq_tb: %s cw0 %0d cw1 %0d, mean %0.2f and %0.2f transfers in 16 valid cycles", name,
             accept_min16[0], accept_min16[1], 16.0 * llr_transfers[0] / (llr_valid_cycles[0] + 0.001),
             16.0 * llr_transfers[1] / (llr_valid_cycles[1] + 0.001));
  endtask

  // Fewest transfers in 16 valid cycles against a limit, by default the 15 of requirement 2
  task automatic check_accept(string name, int limit = 15);
    print_accept(name);
    $display("harq_tb: %s %0d, limit %0d", name, accept_min(), limit);
    if (accept_min() < limit)
      fail($sformatf("%s: %0d transfers in the worst 16 valid cycles, below %0d", name, accept_min(), limit));
  endtask

  // Soft-bit span and length of block 0 of a transport block, taken as soon as its stream starts it, since the
  // scoreboard slot is reused once the block retires
  task automatic block_shape(int serial, output int span, output int length);
    int id;
    wait_serial(serial, id);
    span = slot_info[id].span_count;
    length = block_e(slot_seg[id], 0);
  endtask

  // Retransmission phase at 256QAM on both codewords, with the decoder reading every cycle and a prompt store.
  // The decoder's reads cap each stream at 2/(S0/E0 + S1/E1) transfers in 16 cycles. Where that bound is 16 or
  // more, requirement 2 holds as for new data; below it, each stream must keep 15/16 of the bound on average
  // over the phase.
  task automatic check_retx_accept(string name, int span [2], int length [2]);
    real bound;
    real limit;
    real mean [2];
    bound = 2.0 / (real'(span[0]) / length[0] + real'(span[1]) / length[1]);
    $display("FIGURE %s_bound16 %0.2f", name, bound);
    $display("harq_tb: %s bound from S0 %0d E0 %0d S1 %0d E1 %0d", name, span[0], length[0], span[1], length[1]);
    if (bound >= 16.0) begin
      check_accept({name, "_min16"});
      return;
    end

    print_accept({name, "_min16"});
    limit = bound * 15.0 / 16.0;
    for (int cw = 0; cw < 2; cw++)
      mean[cw] = 16.0 * llr_transfers[cw] / (llr_valid_cycles[cw] + 0.001);
    $display("FIGURE %s_mean16 %0.2f", name, (mean[0] < mean[1]) ? mean[0] : mean[1]);
    $display("harq_tb: %s_mean16 cw0 %0.2f cw1 %0.2f, limit %0.2f", name, mean[0], mean[1], limit);
    for (int cw = 0; cw < 2; cw++)
      if (mean[cw] < limit)
        fail($sformatf("%s: cw%0d took %0.2f transfers in 16 valid cycles, below %0.2f (15/16 of the bound %0.2f)",
                       name, cw, mean[cw], limit, bound));
  endtask

  // TBS 8,424 on BG1, Qm 8, one layer, rv2, with E equal to G: new data on both codewords, then the same
  // transport blocks again at rv2. For G 8,192 every row of a block stays in one bank, and for G 50,688 each
  // block covers its buffer twice, so every word is a read-modify-write. In both the soft-bit span of the
  // retransmission is E/16 words or less and the bound is 16 or more.
  task automatic same_version_run(string name, int transport_blocks, int g);
    int serial [2];
    int span [2];
    int length [2];
    accept_clear();
    for (int i = 0; i < transport_blocks; i++) begin
      send_tb(0, header_pack(8424, 8, 1, 2, 0, 1, g, i), random_seed());
      send_tb(1, header_pack(8424, 8, 1, 2, 0, 1, g, i), random_seed());
    end
    wait_idle(20000 + 4 * transport_blocks * g / 8, {name, " new data"});
    check_accept({name, "_accept_min16"});

    accept_clear();
    for (int i = 0; i < transport_blocks; i++)
      for (int cw = 0; cw < 2; cw++) begin
        int job_serial;
        send(cw, header_pack(8424, 8, 1, 2, 0, 0, g, i), random_seed(), -1, 1, 0, job_serial);
        if (i == 0)
          serial[cw] = job_serial;
      end
    for (int cw = 0; cw < 2; cw++)
      block_shape(serial[cw], span[cw], length[cw]);
    wait_idle(20000 + 4 * transport_blocks * g / 8, {name, " retransmission"});
    check_retx_accept({name, "_retx_accept"}, span, length);
  endtask

  // Sustained first transmissions at 256QAM: the first blocks of MCS 27 and MCS 20 at 273 PRBs
  task automatic test_workload();
    int blocks0;
    int blocks1;
    if (!$value$plusargs("blocks0=%d", blocks0))
      blocks0 = 7;
    if (!$value$plusargs("blocks1=%d", blocks1))
      blocks1 = 5;
    set_lbrm(1, TBS_MAX);
    accept_clear();
    send_blocks(0, header_pack(1277992, 8, 4, 0, 0, 1, 1362816, 0), random_seed(), blocks0);
    send_blocks(1, header_pack(901344, 8, 4, 0, 0, 1, 1362816, 1), random_seed(), blocks1);
    wait_idle(60000, "workload");
    check_accept("llr_accept_min16");
    $display("FIGURE read_latency_max %0d", read_latency_max);
    check_counters("workload");
  endtask

  // Store contents as an rv0 first transmission of each block would have drained them, or with keep set, a
  // transmission drained over what the store already holds
  function automatic void store_preload(int cw, logic [63:0] hdr, int blocks, logic [31:0] llr_seed, bit keep = 0);
    seg_t s;
    int proc;
    logic [31:0] state;
    s = segment(hdr, lbrm_en, tbs_lbrm);
    proc = int'(hdr[56:53]);
    state = llr_seed;
    if (!keep)
      store_invalidate(cw, proc);
    for (int r = 0; r < blocks; r++)
      for (int n = 0; n < block_e(s, r); n++) begin
        int p;
        int key;
        logic [63:0] word;
        p = llr_position(s, block_e(s, r), n);
        key = store_key(cw, proc, r, p / 16);
        word = store_word.exists(key) ? store_word[key] : 64'h0;
        state = xorshift(state);
        word[4*(p % 16) +: 4] = compress(int'($signed(state[31:24])));
        store_word[key] = word;
        store_held[key] = 1;
      end
  endfunction

  // Load port share over one phase
  bit load_watch;
  int load_watch_offered;
  int load_watch_taken;

  function automatic void load_watch_clear();
    load_watch = 1;
    load_watch_offered = 0;
    load_watch_taken = 0;
  endfunction

  always @(posedge clk)
    if (load_watch && rst_n) begin
      load_watch_offered += int'(load_valid);
      load_watch_taken += int'(load_valid && load_ready);
    end

  // Paced part of the retransmission run: from the first time a stream is held off for 16 cycles, which means
  // that no slice is free, until either stream has sent its last beat
  bit paced_watch;
  bit paced_open;
  int paced_held [2];
  int paced_cycles;
  int paced_valid [2];
  int paced_transfers [2];
  int paced_reads;
  int paced_load_offered;
  int paced_load_taken;

  always @(posedge clk) begin
    paced_held[0] = (llr0_valid && !llr0_ready) ? paced_held[0] + 1 : 0;
    paced_held[1] = (llr1_valid && !llr1_ready) ? paced_held[1] + 1 : 0;
    if (paced_watch && !paced_open && paced_cycles == 0 && (paced_held[0] >= 16 || paced_held[1] >= 16))
      paced_open = 1;
    if (paced_open && (llr_jobs_done[0] > 0 || llr_jobs_done[1] > 0))
      paced_open = 0;
    if (paced_open) begin
      paced_cycles++;
      paced_valid[0] += int'(llr0_valid);
      paced_valid[1] += int'(llr1_valid);
      paced_transfers[0] += int'(llr0_valid && llr0_ready);
      paced_transfers[1] += int'(llr1_valid && llr1_ready);
      paced_reads += int'(dec_req_valid && dec_req_ready);
      paced_load_offered += int'(load_valid);
      paced_load_taken += int'(load_valid && load_ready);
    end
  end

  // Retransmissions with prior soft bits: rv2 of the workload's blocks on both codewords, long enough that every
  // slice is taken and the streams are paced. The store starts with the rv0 soft bits of every block.
  task automatic test_retx();
    logic [63:0] retx0;
    logic [63:0] retx1;
    int blocks0;
    int blocks1;
    int span [2];
    int length [2];
    real share;
    real mean [2];
    if (!$value$plusargs("blocks0=%d", blocks0))
      blocks0 = 12;
    if (!$value$plusargs("blocks1=%d", blocks1))
      blocks1 = 9;
    set_lbrm(1, TBS_MAX);
    store_preload(0, header_pack(1277992, 8, 4, 0, 0, 1, 1362816, 2), blocks0, random_seed());
    store_preload(1, header_pack(901344, 8, 4, 0, 0, 1, 1362816, 3), blocks1, random_seed());

    accept_clear();
    load_requests = 0;
    llr_jobs_done = '{0, 0};
    paced_watch = 1;
    retx0 = header_pack(1277992, 8, 4, 2, 0, 0, 1362816, 2);
    retx1 = header_pack(901344, 8, 4, 2, 0, 0, 1362816, 3);
    send_blocks(0, retx0, random_seed(), blocks0);
    send_blocks(1, retx1, random_seed(), blocks1);
    block_shape(serial_next - 2, span[0], length[0]);
    block_shape(serial_next - 1, span[1], length[1]);
    wait_idle(40000, "retx");
    paced_watch = 0;

    check_retx_accept("retx_accept", span, length);
    if (paced_cycles < 1000)
      fail($sformatf("retx: the streams were paced for only %0d cycles", paced_cycles));

    // Paced part alone, each stream's rate weighted by the decoder reads that its blocks take, as in the bound
    for (int cw = 0; cw < 2; cw++)
      mean[cw] = 16.0 * paced_transfers[cw] / (paced_valid[cw] + 0.001);
    share = real'(span[0]) / length[0] / (real'(span[0]) / length[0] + real'(span[1]) / length[1]);
    $display("FIGURE retx_paced_mean16 %0.2f", share * mean[0] + (1.0 - share) * mean[1]);
    $display("harq_tb: retx paced for %0d cycles: cw0 %0.2f and cw1 %0.2f transfers in 16 valid cycles, reads on %0.3f of cycles, load beats taken on %0.3f of the cycles offered",
             paced_cycles, mean[0], mean[1], real'(paced_reads) / paced_cycles,
             real'(paced_load_taken) / (paced_load_offered + 0.001));
    if (load_requests < blocks0 + blocks1)
      fail($sformatf("retx: %0d load requests for %0d blocks", load_requests, blocks0 + blocks1));
    check_counters("retx");
    u_protocol.check_load_wait(0, "retx, load behind a held drain");

    // Block 0 of MCS 27 at rv2 with its load from word 0. Row 6 starts in word 16 and fills word 17 from its
    // fourth LLR on, and the load start is swept so that word 17 arrives in the cycles of that and just after.
    // Every word is read. The offsets take processes 5 and 6 in turn, because a request with the previous
    // block's tag would wait for that block's slice to clear and leave late. The next offset starts once a block
    // is done, and the decoder reads it meanwhile in its own slice.
    dec_read_all = 1;
    foreach (load_front_offset[i]) begin
      int offset;
      int id;
      int waited;
      offset = load_front_offset[i];
      load_delay = (offset > 0) ? offset : 0;
      run_case("block_load_front.hex", 0, 5 + i % 2, (offset < 0) ? -offset : 0, 1120);
      wait_serial(serial_next - 1, id);
      waited = 0;
      while (id >= 0 && !slot_described[id] && waited < 10000) begin
        @(posedge clk);
        waited++;
      end
      if (id < 0 || !slot_described[id])
        fail($sformatf("retx, load from word 0 at offset %0d: the block is not done after %0d cycles", offset,
                       waited));
    end
    wait_idle(10000, "retx, load from word 0");
    load_delay = 0;
    dec_read_all = 0;
    check_counters("retx, load from word 0");
  endtask

  // Every Qm and both base graphs, with reads of the last word and past it
  task automatic test_modes();
    check_reference_vectors();
    dec_read_tail = 1;
    run_case("block_new.hex", 0, 1, 0);
    send_tb(1, header_pack(256, 2, 1, 0, 1, 1, 1200, 2), random_seed());
    send_tb(1, header_pack(256, 6, 2, 3, 1, 1, 48, 3), random_seed());
    send_tb(1, header_pack(24, 2, 1, 0, 0, 1, 200, 5), random_seed());
    run_span_case("filler_span.hex");
    wait_idle(20000, "modes");
    run_case("block_retx.hex", 0, 1, 0);
    send_tb(1, header_pack(10248, 4, 2, 1, 1, 1, 6000, 6), random_seed());
    send_tb(1, header_pack(256, 2, 1, 0, 1, 1, 200, 12), random_seed());
    wait_idle(20000, "modes retransmission");

    // Word W-1 loaded first, with codes in the lanes at and above Ncb, which must stay zero
    run_case("block_tail.hex", 0, 4, 0);
    wait_idle(10000, "modes, load of word W-1 with codes past Ncb");

    // Loaded words 0 to 12 and written words 96 to 109 of 113: the soft-bit span leaves out the longer gap
    // between them (words 13 to 95) and is words 96 to 12
    send_tb(1, header_pack(256, 2, 1, 3, 1, 0, 200, 12), random_seed());
    wait_idle(20000, "modes, disjoint loaded and written spans");
    set_lbrm(1, 12000);
    send_tb(0, header_pack(11272, 6, 3, 1, 0, 1, 11160, 7), random_seed());
    send_tb(1, header_pack(32, 2, 1, 0, 0, 1, 100, 8), random_seed());
    wait_idle(20000, "modes LBRM");
    set_lbrm(1, 256);
    send_tb(0, header_pack(256, 8, 1, 2, 1, 1, 400, 9), random_seed());
    wait_idle(10000, "modes LBRM E > Ncb");

    // The filler transport block twenty times on both codewords, read at full rate by a decoder that leaves
    // out the filler words as the descriptor's K and F allow. Eight HARQ processes a codeword are used in turn,
    // so that the backlog of done slices builds up and pacing holds the streams to 15 beats in 16.
    set_lbrm(0, 0);
    dec_read_tail = 0;
    dec_skip_filler = 1;
    accept_clear();
    for (int i = 0; i < 20; i++) begin
      send_tb(0, header_pack(11272, 8, 4, 0, 0, 1, 12160, i % 8), random_seed());
      send_tb(1, header_pack(11272, 8, 4, 0, 0, 1, 12160, 8 + i % 8), random_seed());
    end
    wait_idle(80000, "modes, repeated filler transport blocks");
    check_accept("filler_accept_min16");
    dec_skip_filler = 0;

    // Clipped k0 by lifting base
    // Zc covers one octave on each base graph, and an octave holds one lifting size of every base.
    set_lbrm(1, 2792);
    send_tb(0, header_pack(1352, 2, 1, 1, 0, 1, 384, 0), random_seed());
    send_tb(1, header_pack(1224, 6, 1, 2, 1, 1, 384, 0), random_seed());
    send_tb(0, header_pack(2024, 2, 1, 2, 0, 1, 384, 1), random_seed());
    send_tb(1, header_pack(1864, 6, 1, 3, 1, 1, 384, 1), random_seed());
    send_tb(0, header_pack(1672, 6, 1, 3, 0, 1, 384, 2), random_seed());
    send_tb(1, header_pack(1544, 2, 1, 1, 1, 1, 384, 2), random_seed());
    send_tb(0, header_pack(2408, 6, 1, 1, 0, 1, 384, 3), random_seed());
    send_tb(1, header_pack(2152, 2, 1, 2, 1, 1, 384, 3), random_seed());
    send_tb(0, header_pack(1480, 4, 1, 2, 0, 1, 384, 4), random_seed());
    send_tb(1, header_pack(1352, 8, 1, 3, 1, 1, 384, 4), random_seed());
    send_tb(0, header_pack(1864, 8, 1, 1, 0, 1, 384, 5), random_seed());
    send_tb(1, header_pack(1672, 4, 1, 2, 1, 1, 384, 5), random_seed());
    send_tb(0, header_pack(2216, 4, 1, 3, 0, 1, 384, 6), random_seed());
    send_tb(1, header_pack(2024, 8, 1, 1, 1, 1, 384, 6), random_seed());
    send_tb(0, header_pack(2600, 8, 1, 2, 0, 1, 384, 7), random_seed());
    send_tb(1, header_pack(2280, 4, 1, 3, 1, 1, 384, 7), random_seed());
    wait_idle(20000, "modes, clipped k0 by lifting base");
    check_counters("modes");
  endtask

  // E > Ncb, with the load before, between and after the LLRs
  task automatic test_wrap();
    int sparse_thresh [1:7] = '{100, 101, 102, 103, 104, 105, 106};
    int sparse_level [0:7] = '{0, 100, 101, 102, 103, 104, 105, 106};
    check_reference_vectors();
    run_case("block_repeat.hex", 0, 1, 0);
    wait_idle(10000, "wrap new data");

    load_delay = 0;
    run_case("block_repeat_retx.hex", 0, 2, 400);
    wait_idle(10000, "wrap, load before the LLRs");

    load_gap_pct = 70;
    run_case("block_repeat_retx.hex", 1, 3, 0);
    wait_idle(10000, "wrap, load among the LLRs");
    load_gap_pct = 0;

    load_delay = 600;
    run_case("block_repeat_retx.hex", 0, 4, 0);
    wait_idle(10000, "wrap, load after the LLRs");
    load_delay = 0;

    send_tb(1, header_pack(8424, 2, 1, 3, 0, 1, 30000, 5), random_seed());
    wait_idle(20000, "wrap over the whole buffer");
    send_tb(1, header_pack(8424, 4, 1, 1, 0, 0, 36000, 5), random_seed());
    wait_idle(20000, "wrap retransmission over the whole buffer");

    // Ncb 198 at rv1 and Ncb 330 at rv2 with Qm 2: row 1 steps over the fillers inside a beat, into lanes 14
    // and 4 of its next word
    send_tb(0, header_pack(32, 2, 1, 1, 0, 1, 200, 8), random_seed());
    send_tb(1, header_pack(80, 2, 1, 2, 0, 1, 400, 9), random_seed());
    wait_idle(20000, "wrap, fillers inside a beat");

    // Heavy repetition with Ncb 48 and 42 ranks. At Qm 2 every row wraps twice inside a beat, and at Qm 8 row 7
    // wraps twice at beat boundaries, so some positions take nine LLRs. With the reset quantizer nine LLRs mostly
    // saturate, so the Qm 8 blocks run with thresholds that leave four LLRs in five at code 0.
    set_lbrm(1, 32);
    send_tb(0, header_pack(32, 2, 1, 0, 0, 1, 200, 6), random_seed());
    send_tb(1, header_pack(32, 2, 1, 1, 0, 1, 204, 7), random_seed());
    wait_idle(20000, "wrap, rows that wrap twice");
    set_quantizer(sparse_thresh, sparse_level);
    for (int i = 0; i < 8; i++)
      send_tb(i % 2, header_pack(32, 8, 1, 1, 0, 1, 368, 10 + i / 2), random_seed());
    wait_idle(20000, "wrap, row 7 wraps twice");
    quantizer_reset();
    set_quantizer(thresh, level);
    set_lbrm(0, 0);
    check_counters("wrap");
  endtask

  // Short rows, two rows in one word, beats that straddle two blocks, and E = 0
  task automatic test_rows();
    // Seven blocks with E/Qm of 11 and 12 at Qm 6, one in each of slices 0 to 6 when all are free. In six of
    // them row 5 leaves a word in the middle of a beat and ends before the last lane of its next word.
    send_tb(0, header_pack(24000, 6, 1, 0, 1, 1, 498, 7), random_seed());
    wait_idle(5000, "rows, Qm 6 blocks of 66 and 72");

    // Qm 2 with E 76: row 1 steps from position 41 over the fillers to 60 between two beats, so the first beat
    // after the step fills lanes 12 to 15 of a new word
    send_tb(1, header_pack(32, 2, 1, 0, 0, 1, 76, 8), random_seed());
    wait_idle(5000, "rows, a row that steps over the fillers at a beat boundary");
    run_case("block_rows.hex", 0, 1, 0);
    send_tb(1, header_pack(10248, 2, 1, 0, 1, 1, 3006, 2), random_seed());
    send_tb(0, header_pack(10248, 6, 1, 1, 1, 1, 180, 3), random_seed());
    send_tb(0, header_pack(10248, 4, 1, 2, 1, 1, 84, 4), random_seed());
    send_tb(1, header_pack(10248, 8, 1, 3, 1, 1, 216, 5), random_seed());
    send_tb(1, header_pack(11272, 2, 1, 0, 0, 1, 2, 6), random_seed());
    send_tb(1, header_pack(11272, 2, 1, 0, 0, 1, 4, 6), random_seed());
    wait_idle(20000, "rows");
    send_tb(0, header_pack(10248, 6, 1, 2, 1, 0, 180, 3), random_seed());
    send_tb(1, header_pack(10248, 2, 1, 1, 1, 0, 3006, 2), random_seed());
    wait_idle(20000, "rows retransmission");
    check_counters("rows");
  endtask

  // The aligned bank burst: BG1, Zc 384, rv2, E 8192 puts every row in one bank
  task automatic test_burst();
    int serial [2];
    int span [2];
    int length [2];
    run_case("block_burst.hex", 0, 1, 0);
    wait_idle(20000, "burst case");
    accept_clear();
    for (int i = 0; i < 3; i++) begin
      send_tb(0, header_pack(8424, 8, 1, 2, 0, 1, 8192, 2 + i), random_seed());
      send_tb(1, header_pack(8424, 8, 1, 2, 0, 1, 8192, 2 + i), random_seed());
    end
    wait_idle(30000, "burst");
    check_accept("burst_accept_min16");

    // New data with E > Ncb on both codewords: every word is a read-modify-write, which fills an 8-lane combiner
    accept_clear();
    send_tb(0, header_pack(8424, 8, 1, 0, 0, 1, 50688, 5), random_seed());
    send_tb(1, header_pack(8424, 8, 1, 0, 0, 1, 50688, 5), random_seed());
    wait_idle(40000, "burst, new data with E > Ncb");
    check_accept("burst_repeat_accept_min16");

    // The burst as a retransmission after rv0, its load offered at full rate. The soft-bit span covers the rv0
    // and rv2 words, so the decoder's bound is below 16.
    for (int i = 0; i < 2; i++) begin
      store_preload(0, header_pack(8424, 8, 1, 0, 0, 1, 8192, 8 + i), 1, random_seed());
      store_preload(1, header_pack(8424, 8, 1, 0, 0, 1, 8192, 8 + i), 1, random_seed());
    end
    accept_clear();
    load_watch_clear();
    for (int i = 0; i < 2; i++)
      for (int cw = 0; cw < 2; cw++) begin
        int job_serial;
        send(cw, header_pack(8424, 8, 1, 2, 0, 0, 8192, 8 + i), random_seed(), -1, 1, 0, job_serial);
        if (i == 0)
          serial[cw] = job_serial;
      end
    for (int cw = 0; cw < 2; cw++)
      block_shape(serial[cw], span[cw], length[cw]);
    wait_idle(40000, "burst retransmission");
    load_watch = 0;
    check_retx_accept("burst_retx_accept", span, length);
    $display("harq_tb: burst_retx load beats taken on %0.3f of the cycles offered (%0d beats)",
             real'(load_watch_taken) / (load_watch_offered + 0.001), load_watch_taken);

    late_grant();

    // Every slice free first, as a block 0 that waits for a clear stops its stream
    check_all_free("burst, before the one-block transport blocks", release_cycles());
    one_block_run();
    check_counters("burst");
  endtask

  // Back-to-back new-data transport blocks of one block each on both codewords (TBS 8,424 on BG1, Qm 8, four
  // layers, rv0), HARQ processes 0 to 15 in turn. At G 768 (96 beats) requirement 2 applies.
  task automatic one_block_run();
    set_lbrm(0, 0);
    accept_clear();
    for (int i = 0; i < 32; i++) begin
      send_tb(0, header_pack(8424, 8, 4, 0, 0, 1, 768, i % 16), random_seed());
      send_tb(1, header_pack(8424, 8, 4, 0, 0, 1, 768, i % 16), random_seed());
    end
    wait_idle(40000, "short transport blocks of 96 beats");
    check_accept("one_block_accept_min16");
  endtask

  // One-block transport blocks as above, with the layers given and a G of 12 to 14 beats. Here the header parser
  // sets the pace. It takes one header in about 17 cycles, which leaves n data beats in 17 cycles or 16n/17 in 16,
  // so the limit is the floor of that (11 for 12 beats, 12 for 13, 13 for 14). These runs are long because two
  // blocks every 17 cycles keep the eight slices almost exactly busy. Blocks that wait for a slice pile up slowly
  // and reach the ingress FIFOs only after many transport blocks.
  task automatic short_block_run(string name, int layers, int g, int transport_blocks);
    int beats;
    beats = g / 8;
    set_lbrm(0, 0);
    accept_clear();
    for (int i = 0; i < transport_blocks; i++) begin
      send_tb(0, header_pack(8424, 8, layers, 0, 0, 1, g, i % 16), random_seed());
      send_tb(1, header_pack(8424, 8, layers, 0, 0, 1, g, i % 16), random_seed());
    end
    wait_idle(20000 + 100 * transport_blocks, $sformatf("short transport blocks of %0d beats", beats));
    check_accept({name, "_accept_min16"}, 16 * beats / 17);
  endtask

  // Late first grant. Both codewords offer a 256QAM header in the same cycle, so one block 0 loses the round robin
  // and gets its slice a cycle after the other. Three done blocks, whose last read the decoder holds back, keep
  // their slices and the other five are free. After both grants three slices are still free, so the allocator's
  // pacing stays off and the figure shows the ingress FIFO alone. Requirement 2 still asks for 15 beats in 16.
  task automatic late_grant();
    int serial [4];
    int held [4];
    int id [2];
    int header_cycle [2];
    int waited;
    int released;
    logic [7:0] free_slices;
    logic [7:0] held_slices;
    logic [7:0] granted;

    cycles(300);
    dec_hold_last = 1;
    for (int i = 0; i < 4; i++)
      send(0, header_pack(256, 8, 1, 0, 1, 1, 400, i), random_seed(), -1, 1, 0, serial[i]);
    for (int i = 0; i < 4; i++) begin
      wait_serial(serial[i], held[i]);
      while (!slot_drained[held[i]] || !slot_described[held[i]])
        @(posedge clk);
    end
    dec_hold_last = 0;

    // Free the first block's slice again, the other three stay done
    released = held[0];
    u_apb.write(REG_RELEASE, 32'(1 << slot_info[released].slice));
    slot_read_done[released] = 1;
    slot_retire(released);
    held_slices = '0;
    for (int i = 1; i < 4; i++)
      held_slices[slot_info[held[i]].slice] = 1'b1;
    free_slices = ~held_slices;
    await_status({8'h00, 8'h00, held_slices, free_slices}, {8'h00, 8'h00, held_slices, free_slices},
                 release_cycles(), "late grant, three held slices");

    accept_clear();
    send(0, header_pack(8424, 8, 4, 0, 0, 1, 6080, 11), random_seed(), -1, 1, 0, serial[0]);
    send(1, header_pack(8424, 8, 4, 0, 0, 1, 6080, 11), random_seed(), -1, 1, 0, serial[1]);

    // Header transfers at the ports
    header_cycle = '{-1, -1};
    waited = 0;
    while ((header_cycle[0] < 0 || header_cycle[1] < 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
      if (llr0_valid && llr0_ready && llr0_hdr)
        header_cycle[0] = waited;
      if (llr1_valid && llr1_ready && llr1_hdr)
        header_cycle[1] = waited;
    end
    if (header_cycle[0] < 0 || header_cycle[0] != header_cycle[1])
      fail($sformatf("late grant: the headers transferred %0d and %0d cycles after they were queued, not in one cycle",
                     header_cycle[0], header_cycle[1]));

    wait_serial(serial[0], id[0]);
    wait_serial(serial[1], id[1]);
    while (!slot_described[id[0]] || !slot_described[id[1]])
      @(posedge clk);
    $display("harq_tb: late grant, block 0 of cw0 in slice %0d and of cw1 in slice %0d, slices %b held",
             slot_info[id[0]].slice, slot_info[id[1]].slice, held_slices);

    // The two blocks must take two different free slices. Which codeword lost the round robin shows at no port,
    // since the descriptors come only once the blocks are done, so only the pair of slices is checked.
    granted = 8'(1 << slot_info[id[0]].slice) | 8'(1 << slot_info[id[1]].slice);
    if ($countones(granted) != 2 || (granted & held_slices) != 8'h00)
      fail($sformatf("late grant: blocks in slices %0d and %0d, expected two of the free slices %b",
                     slot_info[id[0]].slice, slot_info[id[1]].slice, free_slices));

    u_apb.write(REG_RELEASE, 32'(held_slices));
    for (int i = 1; i < 4; i++) begin
      slot_read_done[held[i]] = 1;
      slot_retire(held[i]);
    end
    wait_idle(10000, "late grant");
    check_accept("late_grant_accept_min16");
  endtask

  // Malformed headers, short and long streams, a decoder that never sends its last read
  int empty_words [2] = '{40, 100};

  task automatic test_errors();
    logic [63:0] good;
    logic [63:0] bad;
    int id;
    int slice;
    int unused;
    good = header_pack(256, 2, 1, 0, 1, 1, 1200, 0);

    // Rejected headers, each followed by good traffic
    send(0, header_pack(256, 3, 1, 0, 1, 1, 1200, 1), random_seed(), 20, 1, 0, unused);
    send_tb(0, good, random_seed());
    send(1, header_pack(256, 2, 0, 0, 1, 1, 1200, 1), random_seed(), 20, 1, 0, unused);
    send(1, header_pack(256, 2, 5, 0, 1, 1, 1200, 1), random_seed(), 5, 1, 0, unused);
    send_tb(1, good, random_seed());
    send(0, header_pack(256, 4, 2, 0, 1, 1, 1204, 1), random_seed(), 20, 1, 0, unused);
    send(0, header_pack(256, 2, 1, 0, 1, 1, 0, 1), random_seed(), 3, 1, 0, unused);
    bad = good;
    bad[57] = 1;
    send(1, bad, random_seed(), 20, 1, 0, unused);
    bad = good;
    bad[63] = 1;
    send(1, bad, random_seed(), 20, 1, 0, unused);
    send(0, header_pack(23, 2, 1, 0, 1, 1, 1200, 1), random_seed(), 20, 1, 0, unused);
    send(0, header_pack(TBS_MAX + 1, 8, 4, 0, 0, 1, 1362816, 1), random_seed(), 20, 1, 0, unused);
    send(1, header_pack(980688, 2, 4, 0, 1, 1, 1962000, 1), random_seed(), 20, 1, 0, unused);
    send(1, header_pack(8449, 8, 1, 0, 0, 1, 9000, 1), random_seed(), 20, 1, 0, unused);
    send(1, header_pack(23, 2, 1, 0, 1, 1, 1200, 1), random_seed(), 20, 1, 0, unused);
    // TBS_MAX + 1 also fails the equal split. TBS_MAX + 152 gives 152 equal blocks on BG1, so the range is the
    // only rule that it breaks.
    send(0, header_pack(TBS_MAX + 152, 2, 1, 0, 0, 1, 1200, 1), random_seed(), 20, 1, 0, unused);
    send(1, header_pack(TBS_MAX + 152, 2, 1, 0, 0, 1, 1200, 1), random_seed(), 20, 1, 0, unused);
    send_tb(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 2), random_seed());
    send_tb(1, header_pack(256, 4, 1, 0, 1, 1, 1000, 2), random_seed());
    wait_idle(20000, "errors, rejected headers");
    set_lbrm(1, 11000);
    send(0, header_pack(11272, 8, 4, 0, 0, 1, 12160, 1), random_seed(), 20, 1, 0, unused);
    send_tb(0, header_pack(256, 2, 1, 0, 1, 1, 1200, 3), random_seed());
    wait_idle(20000, "errors, TBS_LBRM below TBS");
    set_lbrm(0, 0);
    check_counters("errors, rejected headers");

    // Short streams: llrN_last early, and a header before G LLRs
    send(0, good, random_seed(), 70, 1, 0, unused);
    send(1, header_pack(11272, 8, 4, 0, 0, 1, 12160, 4), random_seed(), 900, 0, 0, unused);
    send_tb(1, good, random_seed());
    send_tb(0, header_pack(256, 4, 1, 1, 1, 1, 1000, 2), random_seed());
    wait_idle(20000, "errors, short streams");

    // Long stream
    send(0, good, random_seed(), 160, 1, 0, unused);
    send_tb(0, header_pack(256, 6, 1, 0, 1, 1, 1200, 5), random_seed());
    wait_idle(20000, "errors, long stream");
    check_counters("errors, streams");

    // A cut new-data transport block and its retransmission: the blocks past the cut load as zero
    send(1, header_pack(11272, 8, 4, 0, 0, 1, 12160, 6), random_seed(), 400, 1, 0, unused);
    wait_idle(20000, "errors, cut transport block");
    send_tb(1, header_pack(11272, 8, 4, 1, 0, 0, 12160, 6), random_seed());
    wait_idle(20000, "errors, retransmission after the cut");

    // The decoder never sends its last read; RELEASE frees the slice
    dec_hold_last = 1;
    send(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 7), random_seed(), -1, 1, 0, id);
    wait_serial(id, id);
    while (!slot_drained[id] || !slot_described[id])
      @(posedge clk);
    dec_hold_last = 0;
    cycles(200);
    slice = slot_info[id].slice;
    pclk_cycles(SETTLE_PCLK);
    u_apb.check(REG_STATUS, {8'h00, 8'h00, 8'(1 << slice), 8'hFF & ~8'(1 << slice)}, "STATUS with a held slice");
    begin
      int serial;
      int other;
      int waited;
      send(1, good, random_seed(), -1, 1, 0, serial);
      wait_serial(serial, other);
      waited = 0;
      while (other >= 0 && slot_used[other] && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (other < 0 || slot_used[other])
        fail("errors: traffic beside a held slice did not finish");
    end
    if (!slot_used[id] || slice_slot[slice] != id)
      fail("errors: the held block was freed without its last read");
    u_apb.write(REG_RELEASE, 32'(1 << slice));
    slot_read_done[id] = 1;
    slot_retire(id);
    check_all_free("errors, after RELEASE", release_cycles());
    send_tb(0, good, random_seed());
    send_tb(1, header_pack(11272, 8, 4, 0, 0, 1, 12160, 8), random_seed());
    wait_idle(20000, "errors, traffic after RELEASE");

    // Reads of slices that are not done
    for (int s = 0; s < 8; s++) begin
      dec_extra_slice.push_back(s);
      dec_extra_addr.push_back(s * 100);
    end
    cycles(40);
    check_counters("errors");
    u_protocol.check_load_wait(1, "errors, load behind a RELEASE");

    // Retransmissions answered with load_empty on a beat that carries codes, at a word inside the written span
    // and at one outside it
    dec_read_all = 1;
    load_empty_data = 64'h7F7F_7F7F_7F7F_7F7F;
    foreach (empty_words[i]) begin
      int requests;
      requests = load_requests;
      load_empty_addr = empty_words[i];
      send_tb(1, header_pack(256, 4, 1, 1, 1, 0, 1000, 12 + i), random_seed());
      wait_idle(10000, $sformatf("errors, load_empty with codes at word %0d", empty_words[i]));
      if (load_requests != requests + 1)
        fail($sformatf("errors: %0d load requests for the retransmission answered with load_empty at word %0d",
                       load_requests - requests, empty_words[i]));
    end
    load_empty_addr = -1;
    dec_read_all = 0;
    check_counters("errors, load_empty");

    cut_load(0);
    cut_load(1);
    open_loads_release();
  endtask

  // A core reset or a RELEASE while the slice still holds prior words that it has taken but not written. New data
  // then goes to every slice, and the decoder reads each word that the load delivered around the cut, where no
  // LLR of the new blocks is written, so every one must read zero.
  int load_taken_addr [$];
  longint load_taken_cycle [$];

  always @(posedge clk)
    if (rst_n && load_valid && load_ready && !load_empty) begin
      load_taken_addr.push_back(int'(load_addr));
      load_taken_cycle.push_back(cycle);
      if (load_taken_addr.size() > 512) begin
        void'(load_taken_addr.pop_front());
        void'(load_taken_cycle.pop_front());
      end
    end

  // The words that the load delivered from the first cycle to the second, once each
  function automatic void take_cut_words(longint from, longint to);
    bit listed [int];
    dec_read_words.delete();
    foreach (load_taken_addr[i])
      if (load_taken_cycle[i] >= from && load_taken_cycle[i] <= to && !listed.exists(load_taken_addr[i])) begin
        listed[load_taken_addr[i]] = 1;
        dec_read_words.push_back(load_taken_addr[i]);
      end
  endfunction

  task automatic cut_load(bit by_release);
    logic [63:0] retx;
    logic [31:0] status;
    logic [31:0] stale;
    int addr_list [$];
    logic [63:0] data_list [$];
    int proc;
    int serial;
    int id;
    int slice;
    int busy;
    int sent_before;
    int waited;
    int cut_beats;
    longint cut_from;
    longint cut_to;
    string where;

    where = by_release ? "errors, RELEASE with prior words in the slice" : "errors, core reset with prior words in the slice";
    proc = by_release ? 11 : 10;
    store_preload(0, header_pack(8424, 2, 1, 0, 0, 1, 20000, proc), 1, random_seed());
    retx = header_pack(8424, 2, 1, 0, 0, 0, 20000, proc);
    store_answer(0, proc, 0, segment(retx, lbrm_en, tbs_lbrm), addr_list, data_list);
    sent_before = load_beats_sent;

    // The store answers 1,200 cycles late, when row 0 has combined words 0 to about 300. Each prior word there
    // then needs a read-modify-write beside the rows' own, so the slice holds the load to about one beat in two
    // until it passes row 0 near word 600, and the cut lands with the slice's load stores full.
    load_delay = 1200;
    send(0, retx, random_seed(), -1, 1, 0, serial);
    wait_serial(serial, id);

    // Cut in a cycle in which the slice holds a beat off
    waited = 0;
    while (load_beats_sent - sent_before < 200 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    load_delay = 0;
    if (by_release) begin
      pclk_cycles(SETTLE_PCLK);
      u_apb.read(REG_STATUS, status);
      busy = -1;
      for (int s = 0; s < 8; s++)
        if (status[16 + s])
          busy = (busy < 0) ? s : 8;
      if (busy < 0 || busy > 7) begin
        fail($sformatf("%s: STATUS %h does not show exactly one busy slice", where, status));
        return;
      end
      slice = busy;
      u_apb.read(REG_STALE, stale);
    end
    while (!(load_valid && !load_ready) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (load_beats_sent - sent_before >= addr_list.size() || waited >= 5000) begin
      fail($sformatf("%s: the load ended before the cut (%0d of %0d beats)", where, load_beats_sent - sent_before,
                     addr_list.size()));
      return;
    end
    cut_from = cycle - 64;
    cut_beats = load_beats_sent - sent_before;
    if (by_release) begin
      u_apb.write(REG_RELEASE, 32'(1 << slice));
      cut_to = cycle + 400;
      slot_close(id);
      cycles(400);
      take_cut_words(cut_from, cut_to);
      waited = 0;
      while (load_beats_sent - sent_before < addr_list.size() && waited < 10000) begin
        @(posedge clk);
        waited++;
      end

      // STALE must have settled before it is read, so the status crossing gets its full time here
      pclk_cycles(SETTLE_PCLK);
      check_all_free(where);
      begin
        logic [31:0] after;
        u_apb.read(REG_STALE, after);
        if (after <= stale || after - stale > 32'(addr_list.size()))
          fail($sformatf("%s: STALE went from %0d to %0d for a load of %0d beats", where, stale, after,
                         addr_list.size()));
        stale_count = int'(after);
      end
    end else begin
      core_reset();
      cut_to = cycle;
      take_cut_words(cut_from, cut_to);
      waited = 0;
      while (awaiting_flush && waited < 10000) begin
        @(posedge clk);
        waited++;
      end
    end
    $display("harq_tb: %s: cut after %0d of %0d load beats, %0d words read in every slice", where, cut_beats,
             addr_list.size(), dec_read_words.size());
    if (dec_read_words.size() == 0)
      fail($sformatf("%s: no load word was taken around the cut", where));
    fill_slices(where);
    dec_read_words.delete();
    check_counters(where);
  endtask

  // New data in each of the eight slices: waves of four blocks on each codeword, whose reads are held back until
  // the wave is described so that the blocks spread over the slices
  task automatic fill_slices(string where);
    bit covered [8];
    int count;
    for (int wave = 0; wave < 3; wave++) begin
      int serial [8];
      int id;
      int waited;
      int described;
      dec_reads_enabled = 0;
      for (int i = 0; i < 4; i++) begin
        send(0, header_pack(8424, 8, 1, 0, 0, 1, 2048, i), random_seed(), -1, 1, 0, serial[i]);
        send(1, header_pack(8424, 8, 1, 0, 0, 1, 2048, 4 + i), random_seed(), -1, 1, 0, serial[4 + i]);
      end
      waited = 0;
      described = 0;
      while (waited < 4000 && described < 8) begin
        @(posedge clk);
        waited++;
        described = 0;
        for (int i = 0; i < 8; i++)
          if (serial_slot.exists(serial[i]) && serial_slot[serial[i]] >= 0 && slot_described[serial_slot[serial[i]]])
            described++;
      end
      for (int i = 0; i < 8; i++)
        if (serial_slot.exists(serial[i]) && serial_slot[serial[i]] >= 0 && slot_described[serial_slot[serial[i]]])
          covered[slot_info[serial_slot[serial[i]]].slice] = 1;
      dec_reads_enabled = 1;
      wait_idle(20000, $sformatf("%s, new data in every slice, wave %0d", where, wave));
      count = 0;
      foreach (covered[s])
        count += int'(covered[s]);
      if (count == 8)
        break;
    end
    if (count != 8)
      fail($sformatf("%s: new data reached only %0d of the 8 slices", where, count));
  endtask

  // Block load requests made and not yet answered in full since the last core reset. Answers before the flush's
  // are from before the reset and are dropped.
  int loads_open;
  int loads_open_max;

  always @(posedge clk)
    if (!rst_n) begin
      loads_open = 0;
    end else begin
      if (load_valid && load_ready && load_last && load_tag[13] === 1'b0 && !awaiting_flush && loads_open > 0)
        loads_open--;
      if (load_req_valid && load_req_ready && load_req_tag[13] === 1'b0) begin
        loads_open++;
        if (loads_open > 8)
          fail($sformatf("load request %h leaves %0d block requests open, above the limit of eight", load_req_tag,
                         loads_open));
      end
      if (loads_open > loads_open_max)
        loads_open_max = loads_open;
    end

  // The one slice whose bit is set, or -1
  function automatic int only_slice(logic [7:0] bits);
    return ($countones(bits) == 1) ? $clog2(bits) : -1;
  endfunction

  // Retransmissions while the store holds back its answers. Seven take seven slices and leave seven requests
  // open, so the eighth waits although a slice is free. New data takes that slice, and a RELEASE frees the first
  // block's. Reads are held meanwhile, so when the store answers the released slice is the only free one and
  // the eighth retransmission must take it. Every request must leave once and in assignment order.
  task automatic open_loads_release();
    string where;
    logic [31:0] status;
    int addr_list [$];
    logic [63:0] data_list [$];
    int serial [8];
    int id [8];
    int asked [8];
    int fresh;
    int mark;
    int slice;
    int spare;
    int waited;
    int unused;

    where = "errors, RELEASE with seven loads open";
    check_all_free(where, SLICE_CLEAR_CYCLES);
    for (int p = 0; p < 8; p++)
      store_preload(0, header_pack(256, 4, 1, 0, 1, 1, 400, p), 1, random_seed());

    // First block alone, so that STATUS names its slice
    load_hold = 1;
    mark = u_protocol.request_tag.size();
    send(0, header_pack(256, 4, 1, 1, 1, 0, 400, 0), random_seed(), -1, 1, 0, serial[0]);
    wait_serial(serial[0], id[0]);
    u_protocol.expect_request(14'h0000, mark, 2000, where, asked[0]);
    pclk_cycles(SETTLE_PCLK);
    u_apb.read(REG_STATUS, status);
    slice = only_slice(status[23:16]);
    if (slice < 0) begin
      fail($sformatf("%s: STATUS %h does not show exactly one busy slice", where, status));
      load_hold = 0;
      return;
    end

    // Seven more on the same stream, which stalls at the eighth block with one slice still free
    for (int p = 1; p < 8; p++)
      send(0, header_pack(256, 4, 1, 1, 1, 0, 400, p), random_seed(), -1, 1, 0, serial[p]);
    waited = 0;
    while (paced_held[0] < 64 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (paced_held[0] < 64)
      fail($sformatf("%s: the stream did not stall with seven load requests open", where));
    pclk_cycles(SETTLE_PCLK);
    u_apb.read(REG_STATUS, status);
    spare = only_slice(status[7:0]);
    if (spare < 0 || status !== {8'h00, ~status[7:0], 8'h00, status[7:0]})
      fail($sformatf("%s: STATUS %h with the stream stalled, expected one slice free and seven busy", where, status));
    if (u_protocol.request_tag.size() - mark != 7)
      fail($sformatf("%s: %0d load requests with the stream stalled, expected 7", where,
                     u_protocol.request_tag.size() - mark));

    // New data needs no load request, so it takes the free slice
    dec_reads_enabled = 0;
    send(1, header_pack(256, 4, 1, 0, 1, 1, 400, 9), random_seed(), -1, 1, 0, fresh);
    wait_serial(fresh, fresh);
    waited = 0;
    while (!slot_described[fresh] && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (slot_info[fresh].slice != spare)
      fail($sformatf("%s: new data in slice %0d, while slice %0d was the only free one", where,
                     slot_info[fresh].slice, spare));

    // The released block is abandoned before any of its answer has arrived, so all of that answer counts as stale
    u_apb.write(REG_RELEASE, 32'(1 << slice));
    $display("harq_tb: %s: slice %0d released with %0d requests unanswered", where, slice,
             u_protocol.request_tag.size() - mark);
    slot_close(id[0]);
    store_answer(0, 0, 0, tb_seg[0][0], addr_list, data_list);
    stale_count += (addr_list.size() == 0) ? 1 : addr_list.size();
    await_status({8'h00, 8'hFF & ~8'((1 << slice) | (1 << spare)), 8'(1 << spare), 8'(1 << slice)},
                 {8'h00, 8'hFF & ~8'((1 << slice) | (1 << spare)), 8'(1 << spare), 8'(1 << slice)},
                 release_cycles(), {where, ", released slice cleared"});
    load_hold = 0;

    // Requests once each, in assignment order
    for (int p = 1; p < 8; p++) begin
      u_protocol.expect_request(14'(p << 8), mark, 2000, where, asked[p]);
      if (asked[p] >= 0 && asked[p - 1] >= 0 && asked[p] < asked[p - 1])
        fail($sformatf("%s: load request %h left ahead of %h", where, 14'(p << 8), 14'((p - 1) << 8)));
    end
    for (int p = 0; p < 8; p++)
      if (u_protocol.requests_of(0, p, mark) > 1)
        fail($sformatf("%s: %0d load requests for cw 0 proc %0d", where, u_protocol.requests_of(0, p, mark), p));

    // Every other slice still holds its block
    wait_serial(serial[7], id[7]);
    waited = 0;
    while (!slot_described[id[7]] && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (slot_info[id[7]].slice != slice)
      fail($sformatf("%s: the eighth retransmission in slice %0d, while the released slice %0d was the only free one",
                     where, slot_info[id[7]].slice, slice));
    dec_reads_enabled = 1;
    wait_idle(10000, where);

    // Seven open and two slices free after a RELEASE, with both codewords waiting. One answer then lets both in,
    // which can leave eight open.
    where = "errors, RELEASE with both codewords waiting";
    for (int p = 10; p < 14; p++)
      for (int cw = 0; cw < 2; cw++)
        store_preload(cw, header_pack(256, 4, 1, 0, 1, 1, 400, p), 1, random_seed());
    store_preload(0, header_pack(256, 4, 1, 0, 1, 1, 400, 14), 1, random_seed());
    load_hold = 1;
    loads_open_max = 0;
    mark = u_protocol.request_tag.size();
    send(0, header_pack(256, 4, 1, 1, 1, 0, 400, 10), random_seed(), -1, 1, 0, serial[0]);
    wait_serial(serial[0], id[0]);
    u_protocol.expect_request(14'h0A00, mark, 2000, where, asked[0]);
    pclk_cycles(SETTLE_PCLK);
    u_apb.read(REG_STATUS, status);
    slice = only_slice(status[23:16]);
    if (slice < 0) begin
      fail($sformatf("%s: STATUS %h does not show exactly one busy slice", where, status));
      load_hold = 0;
      return;
    end
    for (int p = 11; p < 14; p++) begin
      send(0, header_pack(256, 4, 1, 1, 1, 0, 400, p), random_seed(), -1, 1, 0, unused);
      send(1, header_pack(256, 4, 1, 1, 1, 0, 400, p - 1), random_seed(), -1, 1, 0, unused);
    end
    u_protocol.expect_request(14'h0D00, mark, 2000, where, asked[1]);
    u_protocol.expect_request(14'h1C00, mark, 2000, where, asked[2]);
    send(0, header_pack(256, 4, 1, 1, 1, 0, 400, 14), random_seed(), -1, 1, 0, unused);
    send(1, header_pack(256, 4, 1, 1, 1, 0, 400, 13), random_seed(), -1, 1, 0, unused);
    waited = 0;
    while ((paced_held[0] < 64 || paced_held[1] < 64) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    pclk_cycles(SETTLE_PCLK);
    u_apb.read(REG_STATUS, status);
    u_apb.write(REG_RELEASE, 32'(1 << slice));
    slot_close(id[0]);
    store_answer(0, 10, 0, tb_seg[0][10], addr_list, data_list);
    stale_count += (addr_list.size() == 0) ? 1 : addr_list.size();
    await_status({8'h00, status[23:16] & ~8'(1 << slice), 8'h00, status[7:0] | 8'(1 << slice)},
                 {8'h00, status[23:16] & ~8'(1 << slice), 8'h00, status[7:0] | 8'(1 << slice)},
                 release_cycles(), {where, ", released slice cleared"});

    // The released block's answer alone, then both waiting requests may leave
    load_hold = 0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(load_valid && load_ready && load_last) && waited < 2000);
    load_hold = 1;
    u_protocol.await_request(14'h0E00, mark, 500, asked[6]);
    u_protocol.await_request(14'h1D00, mark, 500, asked[7]);
    load_hold = 0;

    // No request lost or repeated
    for (int p = 11; p < 15; p++)
      u_protocol.expect_request(14'(p << 8), mark, 2000, where, asked[0]);
    for (int p = 10; p < 14; p++)
      u_protocol.expect_request(14'h1000 | 14'(p << 8), mark, 2000, where, asked[0]);
    for (int p = 10; p < 15; p++)
      for (int cw = 0; cw < 2; cw++)
        if (u_protocol.requests_of(cw, p, mark) > 1)
          fail($sformatf("%s: %0d load requests for cw %0d proc %0d", where, u_protocol.requests_of(cw, p, mark), cw,
                         p));
    wait_idle(10000, where);
    $display("harq_tb: %s: at most %0d load requests open", where, loads_open_max);
    check_counters(where);
  endtask

  // Slices held by done blocks on codeword 1 whose last read the decoder holds back
  int held_slot [8];
  int held_count;
  logic [7:0] held_mask;

  task automatic hold_slices(int count, string where);
    int serial [8];
    held_mask = '0;
    held_count = count;
    dec_hold_last = 1;
    for (int i = 0; i < count; i++)
      send(1, header_pack(256, 8, 1, 0, 1, 1, 400, i), random_seed(), -1, 1, 0, serial[i]);
    for (int i = 0; i < count; i++) begin
      int waited;
      await_serial(serial[i], 3000, held_slot[i]);
      waited = 0;
      while (!(slot_described[held_slot[i]] && slot_drained[held_slot[i]]) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (!slot_described[held_slot[i]])
        fail($sformatf("%s: held block %0d was not described", where, i));
      else
        held_mask[slot_info[held_slot[i]].slice] = 1'b1;
    end
    dec_hold_last = 0;
  endtask

  task automatic release_held();
    u_apb.write(REG_RELEASE, 32'(held_mask));
    for (int i = 0; i < held_count; i++) begin
      slot_read_done[held_slot[i]] = 1;
      slot_retire(held_slot[i]);
    end
    held_count = 0;
    held_mask = '0;
  endtask

  // A block that RELEASE abandons: no descriptor, reads or drain follow
  function automatic void abandon(int id);
    if (slot_info[id].slice >= 0 && slice_slot[slot_info[id].slice] == id)
      slice_slot[slot_info[id].slice] = -1;
    slot_close(id);
  endfunction

  // A case that leaves a stream or a slice stuck is ended by a core reset, so that the next case still runs
  task automatic recover(string where);
    $display("harq_tb: %s: core reset to go on", where);
    llr_pause_beat = '{-1, -1};
    drain_hold = 0;
    drain_stall_pct = 0;
    dec_hold_last = 0;
    dec_keep_cycles = 0;
    dec_reads_enabled = 1;
    dec_read_all = 0;
    load_hold = 0;
    core_reset();
    held_count = 0;
    held_mask = '0;
    check_all_free({where, ", after the core reset"}, SLICE_CLEAR_CYCLES);
  endtask

  task automatic await_serial(int serial, int limit, output int id);
    int waited;
    waited = 0;
    while (!serial_slot.exists(serial) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    id = serial_slot.exists(serial) ? serial_slot[serial] : -1;
    if (!serial_slot.exists(serial))
      fail($sformatf("transport block %0d did not start its stream within %0d cycles", serial, limit));
  endtask

  task automatic await_stream(int cw, int limit, output bit finished);
    int waited;
    waited = 0;
    while ((llr_jobs[cw].size() > 0 || (cw == 0 ? u_llr0.active : u_llr1.active)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    finished = (waited < limit);
  endtask

  task automatic await_closed(int id, int limit, output bit closed);
    int waited;
    waited = 0;
    while (slot_used[id] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    closed = !slot_used[id];
  endtask

  // Blocks closed early by llrN_last, and a k0 among fillers that run to Ncb
  task automatic closed_spans();
    logic [63:0] hdr [4];
    int beats [4] = '{1, 3, 3, -1};
    int span_first [4] = '{246, 15, 4, 0};
    int span_count [4] = '{331, 45, 19, 2};
    int serial [4];
    int id;
    hdr[0] = header_pack(1939, 4, 1, 3, 1, 1, 21104, 9);
    hdr[1] = header_pack(100, 4, 3, 2, 1, 1, 888, 10);
    hdr[2] = header_pack(25, 8, 2, 2, 1, 1, 288, 11);
    hdr[3] = header_pack(85, 4, 1, 3, 1, 1, 20, 12);
    for (int i = 0; i < 4; i++) begin
      case_begin($sformatf("rows, written span case %0d", i));
      if (i == 3)
        set_lbrm(1, 94);
      send(i % 2, hdr[i], random_seed(), beats[i], 1, 0, serial[i]);
      await_serial(serial[i], 3000, id);
      if (id < 0 || slot_info[id].wspan_first != span_first[i] || slot_info[id].wspan_count != span_count[i])
        fail($sformatf("rows, written span case %0d: reference gives %0d+%0d, expected %0d+%0d", i,
                       (id < 0) ? -1 : slot_info[id].wspan_first, (id < 0) ? -1 : slot_info[id].wspan_count,
                       span_first[i], span_count[i]));
      wait_idle(5000, $sformatf("rows, written span case %0d (TBS %0d)", i, hdr[i][20:0]));
    end
    set_lbrm(0, 0);
    check_counters("rows, written spans");
  endtask

  // Spans while the last words combine. A retransmission at rv0 (words 0 to 9 of 113) loads the words of rv3
  // and rv0 (words 96 to 106 and 0 to 9), so its soft-bit span wraps from word 96, and the loaded words that
  // come last each need a read-modify-write. The final LLR beat is held back and let go when a given number of
  // load beats is still to come, or a given number of cycles after the load has ended, so that the last LLR and
  // the last load word reach the slice in every order and a few cycles apart. Half the blocks end early with
  // llrN_last after 12 beats.
  int late_load_left [] = '{-6, -3, -1, 0, 1, 2, 3, 4, 6, 9};

  task automatic late_load_spans();
    string where;
    int answer_beats;
    int addr_list [$];
    logic [63:0] data_list [$];
    foreach (late_load_left[i]) begin
      logic [63:0] hdr;
      int proc;
      int beats;
      int serial;
      int id;
      int requests;
      int sent;
      int waited;
      bit closed;
      where = $sformatf("rows, span with %0d load beats left at the last LLR", late_load_left[i]);
      proc = 8 + i % 4;
      beats = (i % 2) ? 12 : 20;
      store_preload(0, header_pack(256, 2, 1, 3, 1, 1, 160, proc), 1, random_seed());
      store_preload(0, header_pack(256, 2, 1, 0, 1, 1, 160, proc), 1, random_seed(), 1);
      hdr = header_pack(256, 2, 1, 0, 1, 0, 160, proc);
      store_answer(0, proc, 0, segment(hdr, lbrm_en, tbs_lbrm), addr_list, data_list);
      answer_beats = addr_list.size();

      load_hold = 1;
      llr_pause_beat[0] = beats - 1;
      requests = load_requests;
      sent = llr_beats_sent[0];
      send(0, hdr, random_seed(), beats, 1, 0, serial);
      await_serial(serial, 3000, id);
      waited = 0;
      while ((load_requests == requests || llr_beats_sent[0] - sent < beats - 1) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      cycles(20);
      sent = load_beats_sent;
      load_hold = 0;
      if (late_load_left[i] >= 0) begin
        while (load_beats_sent - sent < answer_beats - late_load_left[i])
          @(posedge clk);
      end else begin
        while (load_beats_sent - sent < answer_beats)
          @(posedge clk);
        cycles(-late_load_left[i]);
      end
      llr_pause_beat[0] = -1;
      await_closed(id, 2000, closed);
      if (!closed)
        fail($sformatf("%s: the block did not finish", where));
    end
    wait_idle(3000, "rows, spans while the last words combine");
  endtask

  // RELEASE of a done slice whose drain message has not started: the block does not drain and the slice clears
  task automatic release_before_drain();
    string where;
    int serial [4];
    int id [4];
    int slice;
    bit finished;
    where = "errors, RELEASE of a done slice before its drain";
    check_all_free(where, SLICE_CLEAR_CYCLES);
    drain_hold = 1;
    for (int i = 0; i < 4; i++) begin
      int waited;
      send((i < 3) ? 1 : 0, header_pack(256, 2, 1, 0, 1, 1, 200, 12 + i), random_seed(), -1, 1, 0, serial[i]);
      await_serial(serial[i], 3000, id[i]);
      waited = 0;
      while (!(slot_described[id[i]] && slot_read_done[id[i]]) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
    end
    slice = slot_info[id[3]].slice;
    u_apb.write(REG_RELEASE, 32'(1 << slice));
    abandon(id[3]);
    pclk_cycles(SETTLE_PCLK);
    drain_hold = 0;
    await_status(32'h0000_00FF, 32'h0000_00FF, release_cycles() + 500, {where, ", every slice free"});
    for (int i = 0; i < 3; i++) begin
      await_closed(id[i], 2000, finished);
      if (!finished)
        fail($sformatf("%s: block of cw 1 proc %0d did not drain", where, 12 + i));
    end
    begin
      logic [31:0] status;
      u_apb.read(REG_STATUS, status);
      if (status !== 32'h0000_00FF || !bench_idle())
        recover(where);
    end
  endtask

  // RELEASE of the one free slice while its block streams, the stream paused: the rest of the block is dropped,
  // and the next block in that slice holds only its own LLRs
  task automatic release_combining();
    string where;
    logic [31:0] status;
    int serial;
    int id;
    int probe;
    int slice;
    int sent_before;
    int waited;
    bit finished;
    where = "errors, RELEASE of a combining slice";
    hold_slices(7, where);
    sent_before = llr_beats_sent[0];
    llr_pause_beat[0] = 20;
    send(0, header_pack(8424, 2, 1, 0, 0, 1, 1600, 3), random_seed(), -1, 1, 0, serial);
    await_serial(serial, 3000, id);
    waited = 0;
    while (llr_beats_sent[0] - sent_before < 20 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    pclk_cycles(SETTLE_PCLK);
    u_apb.read(REG_STATUS, status);
    slice = only_slice(status[23:16]);
    if (slice < 0 || held_mask[slice] || status[7:0] != 8'h00) begin
      fail($sformatf("%s: STATUS %h, expected one busy slice beside the seven held", where, status));
      recover(where);
      return;
    end
    u_apb.write(REG_RELEASE, 32'(1 << slice));
    abandon(id);
    pclk_cycles(SETTLE_PCLK);
    llr_pause_beat[0] = -1;
    await_stream(0, 3000, finished);
    if (!finished) begin
      fail($sformatf("%s: the stream took %0d of its 200 beats and then none for 3000 cycles after the release of slice %0d",
                     where, llr_beats_sent[0] - sent_before, slice));
      recover(where);
      return;
    end

    dec_read_all = 1;
    send(0, header_pack(256, 4, 1, 0, 1, 1, 400, 4), random_seed(), -1, 1, 0, serial);
    await_serial(serial, 3000, probe);
    await_closed(probe, 3000, finished);
    dec_read_all = 0;
    if (slot_info[probe].slice != slice)
      fail($sformatf("%s: the next block in slice %0d, while slice %0d was the only free one", where,
                     slot_info[probe].slice, slice));
    if (!finished) begin
      fail($sformatf("%s: the next block in slice %0d did not finish", where, slice));
      recover(where);
      return;
    end
    release_held();
    wait_idle(5000, where);
  endtask

  // RELEASE against a block start in the one free slice, with the header swept over 16 cycles in steps of 4. The
  // settings loop keeps a fixed pattern of pclk edges from its first transfer after a core reset, which llr0_ready
  // shows, so a RELEASE written at one place in that pattern reaches the slice at one cycle. Each block is either
  // run or abandoned, its stream goes on, and the next block in that slice holds only its own LLRs.
  localparam int LOOP_PCLK = 6;
  localparam int START_CYCLES = 20;

  int header_cycle [2];

  always @(posedge clk) begin
    if (llr0_valid && llr0_ready && llr0_hdr)
      header_cycle[0] = int'(cycle);
    if (llr1_valid && llr1_ready && llr1_hdr)
      header_cycle[1] = int'(cycle);
  end

  task automatic release_meets_start();
    string where;
    realtime loop_origin;
    int slice;
    int recoveries;
    logic [63:0] probe_hdr;
    where = "errors, RELEASE against a block start";
    probe_hdr = header_pack(256, 6, 2, 1, 1, 1, 132, 6);
    recoveries = 0;
    slice = -1;
    for (int offset = -12; offset <= 4; offset += 4) begin
      int serial;
      int id;
      int probe;
      int start_cycle;
      int transfer_cycle;
      int accepted;
      int waited;
      int errors_before;
      realtime transfer;
      bit finished;

      // Loop phase and seven held slices
      if (slice < 0) begin
        core_reset();
        while (llr0_ready !== 1'b1)
          @(posedge clk);
        loop_origin = $realtime;
        hold_slices(7, where);
        slice = only_slice(~held_mask);
        if (slice < 0) begin
          fail($sformatf("%s: held slices %b", where, held_mask));
          return;
        end
      end
      await_status({8'h00, 8'h00, held_mask, ~held_mask}, {8'h00, 8'h00, held_mask, ~held_mask}, SLICE_CLEAR_CYCLES,
                   {where, ", slice free"});
      errors_before = errors;

      // The write completes 2 pclk after it is issued, about 3 pclk ahead of the transfer that carries it
      transfer = loop_origin;
      while (transfer < $realtime + 80.0)
        transfer += LOOP_PCLK * 10.0;
      while ($realtime < transfer - 55.0)
        @(posedge pclk);
      fork
        u_apb.write(REG_RELEASE, 32'(1 << slice));
      join_none
      transfer_cycle = int'(cycle) + int'((transfer - $realtime) / period_ns);
      start_cycle = transfer_cycle + offset - START_CYCLES;
      while (int'(cycle) < start_cycle - 1)
        @(posedge clk);
      send(0, header_pack(256, 2, 1, 0, 1, 1, 164, 8 + (offset / 2 + 16) % 4), random_seed(), -1, 1, 0, serial);
      await_serial(serial, 3000, id);
      waited = 0;
      while (header_cycle[0] < start_cycle - 1 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      accepted = header_cycle[0];
      if (verbose)
        $display("harq_tb: %s: header accepted %0d cycles before the loop transfer", where,
                 transfer_cycle - accepted);

      await_stream(0, 2000, finished);
      if (!finished) begin
        fail($sformatf("%s: with the header %0d cycles before the loop transfer, its stream stopped", where,
                       START_CYCLES - offset));
        if (recoveries++ == 2)
          return;
        recover(where);
        slice = -1;
        continue;
      end

      // Run or abandoned
      waited = 0;
      while (!slot_described[id] && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (slot_described[id])
        await_closed(id, 3000, finished);
      else
        abandon(id);

      dec_read_all = 1;
      send(0, probe_hdr, random_seed(), -1, 1, 0, serial);
      await_serial(serial, 3000, probe);
      await_closed(probe, 3000, finished);
      dec_read_all = 0;
      if (!finished || slot_info[probe].slice != slice) begin
        fail($sformatf("%s: with the header %0d cycles before the loop transfer, the next block ran in slice %0d (finished %0d), expected slice %0d",
                       where, START_CYCLES - offset, slot_info[probe].slice, finished, slice));
        if (recoveries++ == 2)
          return;
        recover(where);
        slice = -1;
      end
      if (errors != errors_before)
        $display("harq_tb: %s: header accepted %0d cycles before the loop transfer, %0d errors, block %0s",
                 where, transfer_cycle - accepted, errors - errors_before, slot_described[id] ? "run" : "abandoned");
    end
    release_held();
    wait_idle(5000, where);
  endtask

  // RELEASE against a block end in the one free slice. A block of 5 beats (G 40) starts a cycle later each time
  // against a RELEASE at a fixed point of the settings loop, so that the release reaches the slice from before its
  // last LLR to after it becomes done. The ports cannot tell a release in the slice's finishing cycle from a legal
  // one a cycle after the descriptor, because pclk is asynchronous, so this case reads three signals inside the
  // design: the loop's request, to time the block from the launch that carries the RELEASE, and the slice's
  // blk_release and st_done. A block whose slice was not yet done in the last cycle of blk_release is abandoned and
  // must get no descriptor. Where it was done, the release and the descriptor race and either outcome is allowed.
  // The sign-off bench may not reach inside the design, so the three signals come from a probe bound in only by
  // make bench-probe (tb/harq_tb_probe.sv), and without +release_probe the case is skipped and says so.
  localparam int END_FIRST_OFFSET = -51;
  localparam int END_LAST_OFFSET = -41;

  int slice_release_cycle;
  int slice_done_cycle;
  int described_cycle;
  int watched_slice = -1;
  logic       probe_request;
  logic [7:0] probe_release;
  logic [7:0] probe_done;

  // Sampled on the falling edge, since st_done may be high for one cycle only
  always @(negedge clk)
    if (watched_slice >= 0) begin
      if (probe_release[watched_slice])
        slice_release_cycle = int'(cycle);
      if (probe_done[watched_slice] && slice_done_cycle < 0)
        slice_done_cycle = int'(cycle);
      if (dec_cb_valid && dec_cb_ready && dec_cb_slice == 3'(watched_slice))
        described_cycle = int'(cycle);
    end

  task automatic release_meets_end();
    string where;
    string finishing;
    realtime clock_edge;
    realtime clock_period;
    int slice;
    where = "errors, RELEASE against a block end";
    finishing = "";
    core_reset();
    while (llr0_ready !== 1'b1)
      @(posedge clk);
    hold_slices(7, where);
    slice = only_slice(~held_mask);
    if (slice < 0) begin
      fail($sformatf("%s: held slices %b", where, held_mask));
      return;
    end

    // Reads wait until the outcome is known, since a read that meets the release may return either
    cycles(100);
    dec_reads_enabled = 0;
    @(posedge clk);
    clock_edge = $realtime;
    @(posedge clk);
    clock_period = $realtime - clock_edge;
    for (int offset = END_FIRST_OFFSET; offset <= END_LAST_OFFSET; offset++) begin
      int serial;
      int id;
      int transfer_cycle;
      int start_cycle;
      int release_to_done;
      realtime launch;
      realtime carrier;
      await_status({8'h00, 8'h00, held_mask, ~held_mask}, {8'h00, 8'h00, held_mask, ~held_mask}, release_cycles(),
                   {where, ", slice free"});

      // Transfer two loops after the launch seen here
      // The core first samples that launch's request on the first clk edge after the pclk edge, which starts
      // transfer_cycle. Counting from there rather than from the time in core cycles keeps the block in step with
      // the synchronizer, so the offsets move the release one cycle at a time.
      @(posedge probe_request);
      launch = $realtime + 2 * LOOP_PCLK * 10.0;
      @(negedge clk);
      transfer_cycle = int'(cycle) + 2
                       + int'($floor((launch - $realtime - clock_period / 2.0) / clock_period + 1.0e-6));
      start_cycle = transfer_cycle + offset;
      slice_release_cycle = -1;
      slice_done_cycle = -1;
      described_cycle = -1;
      watched_slice = slice;
      fork
        begin
          while ($realtime < launch - 55.0)
            @(posedge pclk);
          u_apb.write(REG_RELEASE, 32'(1 << slice));
          @(posedge probe_request);
          carrier = $realtime;
        end
        begin
          while (int'(cycle) < start_cycle - 1)
            @(negedge clk);
          send(0, header_pack(256, 2, 1, 0, 1, 1, 40, offset - END_FIRST_OFFSET), random_seed(), -1, 1, 0, serial);
        end
      join
      if (carrier > launch + 0.001 || carrier < launch - 0.001)
        fail($sformatf("%s: the RELEASE left with the launch at %0.3f ns, expected %0.3f ns", where, carrier, launch));
      await_serial(serial, 3000, id);
      while (slice_release_cycle < 0 && int'(cycle) < start_cycle + 400)
        @(posedge clk);
      cycles(40);
      watched_slice = -1;

      // Judged against the last cycle of blk_release
      if (slice_release_cycle < 0) begin
        fail($sformatf("%s: no release reached slice %0d", where, slice));
        release_to_done = 1000;
      end else if (slice_done_cycle < 0) begin
        release_to_done = 1000;
      end else begin
        release_to_done = slice_done_cycle - slice_release_cycle;
      end
      if (release_to_done == 1)
        finishing = $sformatf("%s %0d", finishing, offset);
      if (release_to_done > 0 && described_cycle >= 0)
        fail($sformatf("%s: descriptor for the block started %0d cycles before the transfer, %0d cycles after blk_release of slice %0d, which was not yet done then (%0s)",
                       where, -offset, described_cycle - slice_release_cycle, slice,
                       (release_to_done == 1000) ? "never done" : $sformatf("done %0d later", release_to_done)));
      if (verbose)
        $display("harq_tb: %s: block started %0d cycles before the transfer, blk_release at %0d, done at %0s, %0s",
                 where, -offset, slice_release_cycle - transfer_cycle,
                 (slice_done_cycle < 0) ? "none" : $sformatf("%0d", slice_done_cycle - transfer_cycle),
                 (described_cycle < 0) ? "abandoned" : $sformatf("described at %0d", described_cycle - transfer_cycle));

      // A descriptor that won the race leaves reads that must now fail
      if (slot_described[id]) begin
        dec_abort = 1;
        dec_extra_slice.push_back(slice);
        dec_extra_addr.push_back(0);
        cycles(20);
      end
      abandon(id);
    end
    dec_reads_enabled = 1;
    $display("harq_tb: %s: release in the finishing cycle at offsets%0s", where, finishing);
    if (finishing == "")
      fail($sformatf("%s: no offset put the release in the finishing cycle", where));
    release_held();
    wait_idle(5000, where);
    check_all_free(where, release_cycles());
    check_counters(where);
  endtask

  task automatic release_cases();
    case_begin("errors, RELEASE of a done slice before its drain");
    release_before_drain();
    case_begin("errors, RELEASE of a combining slice");
    release_combining();
    case_begin("errors, RELEASE against a block start");
    release_meets_start();
    case_begin("errors, RELEASE of a slice whose descriptor waits");
    release_waiting_descriptor();
    if ($test$plusargs("release_probe")) begin
      case_begin("errors, RELEASE against a block end");
      release_meets_end();
    end else begin
      $display("harq_tb: errors, RELEASE against a block end: skipped, it needs the probe of make bench-probe");
    end
  endtask

  // A slice given again while the words of its last drain still wait for the drain port
  task automatic drain_behind_port();
    string where;
    int serial;
    int first;
    int second;
    int waited;
    bit finished;
    where = "stalls, a slice given again while its drain waits at the port";
    check_all_free(where, SLICE_CLEAR_CYCLES);
    hold_slices(8, where);
    for (int i = 0; i < held_count; i++)
      if (slot_info[held_slot[i]].slice == 7) begin
        u_apb.write(REG_RELEASE, 32'h80);
        slot_read_done[held_slot[i]] = 1;
        slot_retire(held_slot[i]);
        held_slot[i] = held_slot[held_count - 1];
        held_count--;
        break;
      end
    held_mask[7] = 1'b0;
    await_status({8'h00, 8'h00, held_mask, 8'h80}, {8'h00, 8'h00, held_mask, 8'h80}, release_cycles(),
                 {where, ", slice 7 free"});

    drain_stall_pct = 99;
    send(0, header_pack(256, 2, 1, 0, 1, 1, 120, 4), random_seed(), -1, 1, 0, serial);
    await_serial(serial, 3000, first);
    waited = 0;
    while (!slot_read_done[first] && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    send(0, header_pack(256, 2, 1, 0, 1, 1, 120, 5), random_seed(), -1, 1, 0, serial);
    await_serial(serial, 3000, second);
    waited = 0;
    while (!slot_described[second] && slot_used[second] && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    drain_stall_pct = 0;
    await_closed(first, 3000, finished);
    if (!finished)
      fail($sformatf("%s: the first block (%0d of %0d drain beats) did not finish", where, slot_drain_beat[first],
                     slot_info[first].drain_words));
    await_closed(second, 3000, finished);
    if (!finished)
      fail($sformatf("%s: the second block in slice %0d did not drain (described %0d, %0d of %0d drain beats)",
                     where, slot_info[second].slice, slot_described[second], slot_drain_beat[second],
                     slot_info[second].drain_words));
    release_held();
    await_status(32'h0000_00FF, 32'h0000_00FF, release_cycles(), {where, ", every slice free"});
    begin
      logic [31:0] status;
      u_apb.read(REG_STATUS, status);
      if (status !== 32'h0000_00FF || !bench_idle())
        recover(where);
    end
  endtask

  // A retransmission loads after the drain of the transmission before it has transferred at the port
  task automatic load_behind_port_drain();
    string where;
    logic [31:0] later_seed;
    int serial;
    int middle;
    int later;
    int mark;
    int waited;
    bit early;
    where = "stalls, a load request behind a drain at the port";
    send_tb(0, header_pack(456, 2, 1, 0, 1, 1, 14, 10), random_seed());
    wait_idle(5000, {where, ", first transmission"});
    drain_hold = 1;
    mark = u_protocol.request_tag.size();
    later_seed = random_seed();
    send(0, header_pack(456, 2, 1, 2, 1, 0, 14, 10), random_seed(), -1, 1, 0, serial);
    await_serial(serial, 3000, middle);
    send(0, header_pack(456, 2, 1, 3, 1, 0, 14, 10), later_seed, -1, 1, 0, serial);
    await_serial(serial, 3000, later);
    waited = 0;
    while (!slot_read_done[middle] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    early = 0;
    while (waited < 600 && !early) begin
      @(posedge clk);
      waited++;
      early = u_protocol.requests_of(0, 10, mark) > 1;
    end
    if (!slot_read_done[middle])
      fail($sformatf("%s: the rv2 transmission was not read while its drain was held", where));
    if (early)
      fail($sformatf("%s: the rv3 load request left while the drain of the rv2 transmission waited at the port",
                     where));
    drain_hold = 0;
    waited = 0;
    while (!slot_drained[middle] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!early && u_protocol.requests_of(0, 10, mark) == 1 && !slot_described[later])
      slot_refill(later, later_seed, 14);
    wait_idle(5000, where);
  endtask

  // A load request held for a slice that a waiting block takes at once
  // Six slices hold done blocks whose last read is held. New data on (0, 0) takes a seventh slice and its
  // retransmission the eighth, so that retransmission's load request waits for the first slice. A retransmission
  // on cw 1 then waits for a slice and takes the first one as soon as it is free. The first block's drain is let
  // go take_offsets[k] cycles after its reads: at -8 the slice frees about 20 cycles after the drain has ended,
  // and from 24 on in the cycle after.
  int take_offsets [4] = '{-8, 0, 8, 24};
  bit take_watch;
  int take_slice;
  longint take_read_end;
  longint take_drain_end;
  longint take_first_beat;
  longint take_request [2];

  always @(posedge clk)
    if (take_watch && rst_n) begin
      if (dec_req_valid && dec_req_ready && dec_req_last && int'(dec_req_slice) == take_slice && take_read_end < 0)
        take_read_end = longint'(cycle);
      if (drain_valid && drain_ready && drain_last && !drain_inval && drain_cw == 1'b0 && drain_proc == 4'd0 &&
          take_drain_end < 0)
        take_drain_end = longint'(cycle);
      if (llr1_valid && llr1_ready && !llr1_hdr && take_first_beat < 0)
        take_first_beat = longint'(cycle);
      if (load_req_valid && load_req_ready && load_req_tag == 14'h0000 && take_request[0] < 0)
        take_request[0] = longint'(cycle);
      if (load_req_valid && load_req_ready && load_req_tag == 14'h1C00 && take_request[1] < 0)
        take_request[1] = longint'(cycle);
    end

  task automatic load_held_for_taken_slice();
    string where;
    logic [63:0] first_hdr;
    logic [63:0] again_hdr;
    logic [63:0] other_hdr;
    bit reset_done;
    where = "stalls, a held load request while a waiting block takes its slice";
    first_hdr = header_pack(256, 4, 1, 0, 1, 1, 400, 0);
    again_hdr = header_pack(256, 4, 1, 1, 1, 0, 400, 0);
    other_hdr = header_pack(256, 4, 1, 1, 1, 0, 400, 12);
    reset_done = 0;
    check_all_free(where, SLICE_CLEAR_CYCLES);
    foreach (take_offsets[k]) begin
      string pass;
      longint released;
      int serial;
      int first;
      int again;
      int other;
      int mark;
      int waited;
      bit finished;
      bit closed [2];
      pass = $sformatf("%s, drain %0d cycles after the reads", where, take_offsets[k]);
      // A core reset with a header in the ingress leaves the cw 1 process fit only for new data
      if (reset_done) begin
        send_tb(1, header_pack(256, 4, 1, 0, 1, 1, 400, 12), random_seed());
        wait_idle(5000, pass);
        reset_done = 0;
      end
      if (held_count == 0)
        hold_slices(6, pass);

      // First transmission, its retransmission, then the waiting block
      store_invalidate(0, 0);
      store_preload(1, other_hdr, 1, random_seed());
      mark = u_protocol.request_tag.size();
      dec_reads_enabled = 0;
      drain_hold = 1;
      send(0, first_hdr, random_seed(), -1, 1, 0, serial);
      await_serial(serial, 3000, first);
      send(0, again_hdr, random_seed(), -1, 1, 0, serial);
      await_serial(serial, 3000, again);
      if (first < 0 || again < 0) begin
        recover(pass);
        reset_done = 1;
        continue;
      end
      u_protocol.prior_from_slot(again, first);
      await_stream(0, 3000, finished);
      send(1, other_hdr, random_seed(), -1, 1, 0, serial);
      await_serial(serial, 3000, other);
      waited = 0;
      while (!(slot_described[first] && paced_held[1] >= 16) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (!finished || other < 0 || !slot_described[first] || paced_held[1] < 16) begin
        fail($sformatf("%s: the blocks did not line up (retransmission streamed %0d, first block described %0d, cw 1 held off %0d cycles)",
                       pass, finished, slot_described[first], paced_held[1]));
        recover(pass);
        reset_done = 1;
        continue;
      end
      if (u_protocol.requests_of(0, 0, mark) != 0 || u_protocol.requests_of(1, 12, mark) != 0)
        fail($sformatf("%s: a load request left while slice %0d still holds the first transmission", pass,
                       slot_info[first].slice));

      // Let the reads and the drain go
      take_slice = slot_info[first].slice;
      take_read_end = -1;
      take_drain_end = -1;
      take_first_beat = -1;
      take_request = '{-1, -1};
      take_watch = 1;
      released = longint'(cycle);
      if (take_offsets[k] >= 0) begin
        dec_reads_enabled = 1;
        cycles(take_offsets[k]);
        drain_hold = 0;
      end else begin
        drain_hold = 0;
        cycles(-take_offsets[k]);
        dec_reads_enabled = 1;
      end

      // Both requests within the watchdog's limit
      waited = 0;
      while ((take_request[0] < 0 || take_request[1] < 0) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      take_watch = 0;
      if (take_request[0] < 0 || take_request[1] < 0) begin
        fail($sformatf("%s: watchdog, %0d cycles after the release load request 0000 %s and 1C00 %s (last read of slice %0d at %0d, drain end at %0d)",
                       pass, longint'(cycle) - released, (take_request[0] < 0) ? "not issued" : "issued",
                       (take_request[1] < 0) ? "not issued" : "issued", take_slice,
                       take_read_end - released, take_drain_end - released));
        recover(pass);
        reset_done = 1;
        continue;
      end
      if (take_drain_end < 0 || take_request[0] <= take_drain_end)
        fail($sformatf("%s: load request 0000 at %0d, before the first transmission's drain ended at the port (%0d)",
                       pass, take_request[0] - released, take_drain_end - released));
      if (take_request[1] < take_request[0])
        fail($sformatf("%s: load request 1C00 left ahead of the held request 0000", pass));

      // Both blocks complete, the waiting one in the first block's slice
      await_closed(again, 3000, closed[0]);
      await_closed(other, 3000, closed[1]);
      if (!closed[0] || !closed[1]) begin
        fail($sformatf("%s: watchdog, the retransmission (closed %0d) and the cw 1 block (closed %0d) did not finish",
                       pass, closed[0], closed[1]));
        recover(pass);
        reset_done = 1;
        continue;
      end
      if (slot_info[other].slice != take_slice)
        fail($sformatf("%s: the cw 1 block took slice %0d, while slice %0d was the only one to free", pass,
                       slot_info[other].slice, take_slice));
      $display("harq_tb: %s: last read %0d, drain end %0d, first cw 1 beat %0d, requests %0d and %0d cycles after the release",
               pass, take_read_end - released, take_drain_end - released, take_first_beat - released,
               take_request[0] - released, take_request[1] - released);
    end
    release_held();
    await_status(32'h0000_00FF, 32'h0000_00FF, release_cycles(), {where, ", every slice free"});
    if (!bench_idle())
      recover(where);
  endtask

  // New data twice on one process while blocks wait for slices: the older transport block drains ahead of the
  // newer one's invalidate
  task automatic invalidate_behind_drains();
    logic [63:0] shape [3];
    shape[0] = header_pack(30000, 2, 1, 0, 0, 1, 48, 0);
    shape[1] = header_pack(36001, 2, 1, 0, 0, 1, 60, 0);
    shape[2] = header_pack(45000, 2, 1, 0, 0, 1, 72, 0);
    dec_keep_cycles = 300;
    for (int i = 0; i < 3; i++) begin
      logic [63:0] hdr;
      hdr = shape[(i + 1) % 3];
      hdr[56:53] = 4'(1 + i / 2);
      send_tb(1, hdr, random_seed());
      hdr = shape[i % 3];
      hdr[56:53] = 4'(4 + i % 3);
      send_tb(0, hdr, random_seed());
    end
    wait_idle(30000, "stalls, new data twice on one process");
    dec_keep_cycles = 0;
  endtask

  // Done blocks drained back to back
  // Seven blocks on codeword 0 go to slices in a set order, so that consecutive messages come from one column and
  // from columns further west and further east. Every slice first holds a drained block whose last read is held,
  // and a RELEASE then frees the one slice that the next block must take. The drain waits until all seven are done
  // and read, so that no read meets it, and from the first beat to the last the port must then send a beat in
  // every cycle. Blocks 0, 3 and 6 are new data and put their invalidates among the messages.
  int chain_slice [7] = '{1, 5, 7, 0, 4, 3, 2};
  int chain_proc [7] = '{9, 11, 12, 13, 14, 15, 3};
  int chain_g [7] = '{200, 120, 400, 200, 264, 120, 200};
  int chain_of_proc [int];
  bit chain_watch;
  bit chain_open;
  int chain_seen [$];
  int chain_beats;
  int chain_cycles;
  int chain_invalidates;
  int chain_gaps;

  always @(posedge clk)
    if (chain_watch && rst_n) begin
      if (drain_ready)
        chain_open = 1;
      if (chain_open) begin
        chain_cycles++;
        if (drain_valid !== 1'b1) begin
          chain_gaps++;
          fail($sformatf("%s: drain_valid low after %0d beats and %0d of 7 block messages",
                         "stalls, done blocks drained back to back", chain_beats, chain_seen.size()));
        end else if (drain_ready) begin
          chain_beats++;
          if (drain_last && drain_inval)
            chain_invalidates++;
          else if (drain_last)
            chain_seen.push_back((drain_cw == 1'b0 && chain_of_proc.exists(int'(drain_proc))) ?
                                 chain_of_proc[int'(drain_proc)] : -1);
          if (verbose && drain_last)
            $display("harq_tb: cycle %0d drain message %s cw %0d proc %0d ends, beat %0d", cycle,
                     drain_inval ? "invalidate" : "block", drain_cw, drain_proc, chain_beats);
        end
        if (chain_seen.size() == 7)
          chain_watch = 0;
      end
    end

  task automatic drain_back_to_back();
    string where;
    string kind [3] = '{"same column", "next further west", "next further east"};
    int pairs [3];
    int serial [7];
    int id [7];
    int words;
    int waited;
    where = "stalls, done blocks drained back to back";
    check_all_free(where, SLICE_CLEAR_CYCLES);
    hold_slices(8, where);
    drain_hold = 1;

    // One slice free at a time
    for (int i = 0; i < 7; i++) begin
      int held;
      held = -1;
      for (int k = 0; k < held_count; k++)
        if (slot_info[held_slot[k]].slice == chain_slice[i])
          held = k;
      if (held < 0) begin
        fail($sformatf("%s: slice %0d holds no held block", where, chain_slice[i]));
        break;
      end
      u_apb.write(REG_RELEASE, 32'(1 << chain_slice[i]));
      slot_read_done[held_slot[held]] = 1;
      slot_retire(held_slot[held]);
      held_slot[held] = held_slot[held_count - 1];
      held_count--;
      held_mask[chain_slice[i]] = 1'b0;
      chain_of_proc[chain_proc[i]] = i;
      send(0, header_pack(256, 2, 1, (i % 3 == 0) ? 0 : 1, 1, int'(i % 3 == 0), chain_g[i], chain_proc[i]),
           random_seed(), -1, 1, 0, serial[i]);
      await_serial(serial[i], 3000, id[i]);
      waited = 0;
      while (id[i] >= 0 && !(slot_described[id[i]] && slot_read_done[id[i]]) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (id[i] < 0 || !slot_described[id[i]] || !slot_read_done[id[i]]) begin
        fail($sformatf("%s: block %0d was not done and read within %0d cycles", where, i, waited));
        break;
      end
      if (slot_info[id[i]].slice != chain_slice[i])
        fail($sformatf("%s: block %0d in slice %0d, expected the one free slice %0d", where, i,
                       slot_info[id[i]].slice, chain_slice[i]));
      if (verbose)
        $display("harq_tb: cycle %0d block %0d (cw 0 proc %0d) done in slice %0d and read", cycle, i, chain_proc[i],
                 slot_info[id[i]].slice);
    end

    // The port from the first beat to the last block's last word
    words = 0;
    for (int i = 0; i < 7; i++)
      if (id[i] >= 0)
        words += slot_info[id[i]].drain_words;
    if (drain_valid !== 1'b1)
      fail($sformatf("%s: no message offered while the drain is held", where));
    chain_seen.delete();
    chain_beats = 0;
    chain_cycles = 0;
    chain_invalidates = 0;
    chain_gaps = 0;
    chain_open = 0;
    chain_watch = 1;
    drain_hold = 0;
    waited = 0;
    while (chain_watch && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    chain_watch = 0;

    pairs = '{0, 0, 0};
    for (int i = 0; i + 1 < chain_seen.size(); i++)
      if (chain_seen[i] >= 0 && chain_seen[i + 1] >= 0) begin
        int here;
        int next;
        here = chain_slice[chain_seen[i]] % 4;
        next = chain_slice[chain_seen[i + 1]] % 4;
        pairs[(next == here) ? 0 : (next < here) ? 1 : 2]++;
        $display("harq_tb: %s: slice %0d then slice %0d, %s", where, chain_slice[chain_seen[i]],
                 chain_slice[chain_seen[i + 1]], kind[(next == here) ? 0 : (next < here) ? 1 : 2]);
      end
    $display("harq_tb: %s: %0d beats in %0d cycles, %0d block messages of %0d words, %0d invalidates, %0d idle",
             where, chain_beats, chain_cycles, chain_seen.size(), words, chain_invalidates, chain_gaps);
    if (chain_seen.size() != 7)
      fail($sformatf("%s: %0d of 7 block messages within %0d cycles", where, chain_seen.size(), waited));
    begin
      string order;
      bit in_order;
      order = "";
      in_order = 1;
      foreach (chain_seen[i]) begin
        order = {order, $sformatf(" %0d", chain_seen[i])};
        in_order &= (chain_seen[i] == i);
      end
      if (!in_order)
        fail($sformatf("%s: blocks drained in the order%s, expected 0 to 6, the order in which they became done",
                       where, order));
    end
    if (chain_beats != words + chain_invalidates)
      fail($sformatf("%s: %0d beats for %0d words and %0d invalidates", where, chain_beats, words,
                     chain_invalidates));
    for (int k = 0; k < 3; k++)
      if (pairs[k] == 0)
        fail($sformatf("%s: no pair of consecutive messages with the %s", where, kind[k]));

    release_held();
    await_status(32'h0000_00FF, 32'h0000_00FF, release_cycles(), {where, ", every slice free"});
    begin
      logic [31:0] status;
      u_apb.read(REG_STATUS, status);
      if (status !== 32'h0000_00FF || !bench_idle())
        recover(where);
    end
  endtask

  task automatic await_drain_start(int id, int limit, string where);
    int waited;
    waited = 0;
    while (id >= 0 && slot_used[id] && slot_drain_start[id] < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (id < 0 || slot_drain_start[id] < 0)
      fail($sformatf("%s: a block did not start its drain within %0d cycles", where, limit));
  endtask

  task automatic await_described(int id, int limit, string where);
    int waited;
    waited = 0;
    while (id >= 0 && slot_used[id] && !slot_described[id] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (id < 0 || !slot_described[id])
      fail($sformatf("%s: a block was not described within %0d cycles", where, limit));
  endtask

  // Eight blocks done while the decoder takes no descriptor, one offered and seven in the done order. Codeword 0
  // starts a long block and a short one, codeword 1 four short ones, so that the blocks become done in an order
  // that is neither that of their slices nor that of their assignment, and most drains start before the next
  // block's last beat. The last two are the same block on both codewords, started together.
  int held_g [2][4] = '{'{1600, 400, 0, 0}, '{480, 480, 560, 480}};

  task automatic descriptors_held_back();
    string where;
    int serial [8];
    int id [8];
    int count;
    where = "stalls, descriptors held back";
    check_all_free(where, SLICE_CLEAR_CYCLES);
    dec_cb_hold = 1;
    count = 0;
    for (int cw = 0; cw < 2; cw++)
      foreach (held_g[cw][i])
        if (held_g[cw][i] > 0)
          send(cw, header_pack(256, 2, 1, 0, 1, 1, held_g[cw][i], 8 * cw + i), random_seed(), -1, 1,
               (cw == 1 && i > 0) ? 20 : 0, serial[count++]);
    for (int i = 0; i < count; i++) begin
      await_serial(serial[i], 3000, id[i]);
      await_drain_start(id[i], 3000, where);
    end
    begin
      bit finished;
      await_stream(0, 2000, finished);
      await_stream(1, 2000, finished);
    end
    cycles(20);
    for (int cw = 0; cw < 2; cw++)
      send(cw, header_pack(256, 2, 1, 0, 1, 1, 240, 5 + 8 * cw), 32'h2468_ACE1, -1, 1, 0, serial[count++]);
    for (int i = count - 2; i < count; i++) begin
      await_serial(serial[i], 3000, id[i]);
      await_drain_start(id[i], 3000, where);
    end
    cycles(20);
    if (dec_cb_valid !== 1'b1)
      fail($sformatf("%s: no descriptor offered with %0d blocks done", where, count));
    for (int i = 0; i < count; i++)
      if (id[i] >= 0 && slot_described[id[i]])
        fail($sformatf("%s: block %0d described while the decoder held dec_cb_ready low", where, i));
    dec_cb_hold = 0;
    for (int i = 0; i < count; i++)
      await_described(id[i], 200, where);
    wait_idle(5000, where);
  endtask

  // RELEASE of done slices whose descriptors wait in the done order. The first block's descriptor is offered and
  // held, and the slices of the next two are released, together with every free slice. Seven blocks then take
  // the seven slices: a long one on codeword 1, and six on codeword 0 that become done about 120 cycles apart.
  // The abandoned blocks get no descriptor, and each of the seven gets one, in the order in which they became done.
  task automatic release_waiting_descriptor();
    string where;
    int serial [10];
    int id [10];
    int offered_slice;
    where = "errors, RELEASE of a slice whose descriptor waits";
    check_all_free(where, SLICE_CLEAR_CYCLES);
    dec_cb_hold = 1;
    for (int i = 0; i < 3; i++) begin
      send(0, header_pack(256, 2, 1, 0, 1, 1, 320, i), random_seed(), -1, 1, 0, serial[i]);
      await_serial(serial[i], 3000, id[i]);
      await_drain_start(id[i], 3000, where);
    end
    while ((slot_used[id[1]] && !slot_drained[id[1]]) || (slot_used[id[2]] && !slot_drained[id[2]]))
      @(posedge clk);
    cycles(20);
    offered_slice = int'(dec_cb_slice);
    if (dec_cb_valid !== 1'b1) begin
      fail($sformatf("%s: no descriptor offered", where));
      dec_cb_hold = 0;
      return;
    end
    u_apb.write(REG_RELEASE, 32'(8'hFF & ~8'(1 << offered_slice)));
    abandon(id[1]);
    abandon(id[2]);
    await_status({8'h00, 8'h00, 8'(1 << offered_slice), 8'hFF & ~8'(1 << offered_slice)},
                 {8'h00, 8'h00, 8'(1 << offered_slice), 8'hFF & ~8'(1 << offered_slice)}, release_cycles(),
                 {where, ", slices cleared"});

    send(1, header_pack(256, 2, 1, 0, 1, 1, 1600, 3), random_seed(), -1, 1, 0, serial[3]);
    for (int i = 4; i < 10; i++)
      send(0, header_pack(256, 2, 1, 0, 1, 1, 800 + 16 * i, i), random_seed(), -1, 1, 0, serial[i]);
    for (int i = 3; i < 10; i++) begin
      await_serial(serial[i], 3000, id[i]);
      await_drain_start(id[i], 3000, where);
    end
    cycles(20);
    dec_cb_hold = 0;
    await_described(id[0], 200, where);
    for (int i = 3; i < 10; i++)
      await_described(id[i], 400, where);
    wait_idle(5000, where);
  endtask

  // Transport blocks of four blocks of two beats each on both codewords, so that up to eight blocks become done
  // within a few cycles, some in the same cycle, while the decoder takes descriptors in three cycles of every five.
  // Blocks then become done in the cycle in which a descriptor is taken, both with the done order empty and
  // with a descriptor waiting in it. The two codewords' spans lie at different words (rv0 and rv2), and blocks of
  // 16 and 18 LLRs differ in span length.
  task automatic descriptors_in_bursts();
    dec_cb_period = 5;
    dec_cb_open = 3;
    for (int i = 0; i < 4; i++) begin
      send_tb(0, header_pack(30000, 2, 1, 0, 0, 1, 68, i), random_seed());
      send_tb(1, header_pack(30000, 2, 1, 2, 0, 1, 68, 8 + i), random_seed());
    end
    wait_idle(5000, "stalls, blocks done in bursts");
    dec_cb_period = 0;
    dec_cb_open = 1;
  endtask

  // New data and five retransmissions back to back at rv0 on one process of each codeword, in blocks of one and
  // two words, with the drain port taking a beat in ten cycles. A drain message that short has left its slice
  // while its last word still waits at the port, and the slice is read and cleared in a few cycles, so the end at
  // the port is the last that each retransmission's load request must wait for. The answer must hold the soft
  // bits of the transmission before it.
  task automatic retransmissions_back_to_back();
    store_invalidate(0, 14);
    store_invalidate(1, 15);
    project_prior = 1;
    drain_stall_pct = 90;
    for (int i = 0; i < 6; i++)
      for (int cw = 0; cw < 2; cw++)
        send_tb(cw, header_pack(256, 2, 1, 0, 1, int'(i == 0), 16 + 16 * cw, 14 + cw), random_seed());
    wait_idle(3000, "stalls, retransmissions back to back");
    drain_stall_pct = 0;
    project_prior = 0;
  endtask

  // Blocks done in the upper slices while the decoder holds dec_cb_ready low, then blocks done in the lower ones.
  // The allocator gives the lowest free slice (STATUS is printed to show it), so four retransmissions whose loads
  // the store holds back take slices 0 to 3 and four new-data blocks after them take slices 4 to 7 and are done
  // first. Every block must be described exactly once when the decoder takes descriptors again. Four more blocks
  // go through between the rounds, so that the waiting descriptors of the second round sit at the other half of
  // the done order.
  task automatic lower_slices_done_later();
    string where;
    int serial [8];
    int id [8];
    logic [31:0] status;
    where = "stalls, lower slices done behind waiting descriptors";
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        for (int i = 0; i < 4; i++)
          send_tb(0, header_pack(256, 2, 1, 0, 1, 1, 240, 8 + i), random_seed());
        wait_idle(5000, where);
      end
      check_all_free(where, SLICE_CLEAR_CYCLES);
      dec_cb_hold = 1;
      load_hold = 1;
      for (int i = 0; i < 8; i++)
        send(0, header_pack(256, 2, 1, round, 1, int'(i >= 4), 240, i), random_seed(), -1, 1, 0, serial[i]);
      for (int i = 0; i < 8; i++)
        await_serial(serial[i], 3000, id[i]);
      for (int i = 4; i < 8; i++)
        await_drain_start(id[i], 3000, where);
      pclk_cycles(SETTLE_PCLK);
      u_apb.read(REG_STATUS, status);
      $display("harq_tb: %s: STATUS %h with the loads held", where, status);

      load_hold = 0;
      for (int i = 0; i < 4; i++)
        await_drain_start(id[i], 3000, where);
      cycles(20);
      for (int i = 0; i < 8; i++)
        if (id[i] >= 0 && slot_described[id[i]])
          fail($sformatf("%s: block %0d described while the decoder held dec_cb_ready low", where, i));
      dec_cb_hold = 0;
      for (int i = 0; i < 8; i++)
        await_described(id[i], 400, where);
      wait_idle(5000, where);
    end
  endtask

  // Load beats that answer no open request. After each of ten single-block retransmissions, with no request
  // open, the store sends one more last beat for each tag among the last eight block requests. Each is dropped
  // and counted in STALE, and the next answer still reaches its block. Ten rounds put the strays at every place
  // of the eight open requests, whatever number of answers came before the case.
  task automatic stray_load_beats();
    string where;
    int strays;
    where = "stalls, load beats that answer no open request";
    send_tb(0, header_pack(256, 2, 1, 0, 1, 1, 64, 13), random_seed());
    wait_idle(3000, where);
    strays = 0;
    for (int round = 0; round < 10; round++) begin
      logic [13:0] tags [$];
      send_tb(0, header_pack(256, 2, 1, round % 4, 1, 0, 64, 13 + round % 2), random_seed());
      wait_idle(3000, where);
      for (int i = u_protocol.request_tag.size() - 1; i >= 0 && tags.size() < 8; i--)
        if (!u_protocol.request_tag[i][13])
          tags.push_back(u_protocol.request_tag[i]);
      tags = tags.unique();
      foreach (tags[i])
        u_store.send_stray(tags[i]);
      for (int waited = 0; u_store.beats.size() > 0 || load_valid; waited++) begin
        if (waited == 1000) begin
          fail($sformatf("%s: load_ready held low for 1000 cycles", where));
          break;
        end
        @(posedge clk);
      end
      stale_count += tags.size();
      strays += tags.size();
      check_counters($sformatf("%s, round %0d", where, round));
    end
    send_tb(0, header_pack(256, 2, 1, 1, 1, 0, 64, 13), random_seed());
    wait_idle(3000, where);
    $display("harq_tb: %s: %0d beats sent", where, strays);
  endtask

  task automatic port_order_cases();
    case_begin("stalls, a slice given again while its drain waits at the port");
    drain_behind_port();
    case_begin("stalls, a load request behind a drain at the port");
    load_behind_port_drain();
    case_begin("stalls, a held load request while a waiting block takes its slice");
    load_held_for_taken_slice();
    case_begin("stalls, new data twice on one process");
    invalidate_behind_drains();
    case_begin("stalls, done blocks drained back to back");
    drain_back_to_back();
    case_begin("stalls, descriptors held back");
    descriptors_held_back();
    case_begin("stalls, blocks done in bursts");
    descriptors_in_bursts();
    case_begin("stalls, retransmissions back to back");
    retransmissions_back_to_back();
    case_begin("stalls, lower slices done behind waiting descriptors");
    lower_slices_done_later();
    case_begin("stalls, load beats that answer no open request");
    stray_load_beats();
    check_all_free("stalls, port order", SLICE_CLEAR_CYCLES);
  endtask

  // A header that waits in the ingress takes CTRL and TBS_LBRM as the core held them when it was accepted
  task automatic settings_at_acceptance();
    string where;
    logic [63:0] late;
    longint start;
    int serial;
    int id;
    int waited;
    where = "apb, CTRL written while a header waits in the ingress";
    case_begin(where);
    late = header_pack(600, 8, 1, 1, 1, 1, 8, 9);
    set_lbrm(0, 0);
    start = longint'(cycle);
    dec_reads_enabled = 0;
    for (int i = 0; i < 4; i++)
      send_tb(0, header_pack(20865, 2, 2, 0, 0, 1, 12, 10 + i), random_seed());
    send(0, late, random_seed(), -1, 1, 0, serial);
    waited = 0;
    while (!(llr0_valid && llr0_ready && llr0_hdr && llr0_data == late) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    cycles(28);
    u_apb.write(REG_CTRL, 32'h1);
    $display("harq_tb: %s: header accepted at cycle %0d, CTRL written by cycle %0d", where, cycle - waited - 28,
             cycle);
    while (longint'(cycle) < start + 1500)
      @(posedge clk);
    dec_reads_enabled = 1;
    await_serial(serial, 3000, id);
    wait_idle(10000, where);
    set_lbrm(0, 0);
    check_counters(where);
  endtask

  // Back-pressure on every stream
  task automatic test_stalls();
    llr_gap_pct = '{30, 20};
    dec_cb_stall_pct = 60;
    dec_req_gap_pct = 30;
    load_req_stall_pct = 50;
    load_gap_pct = 30;
    drain_stall_pct = 40;
    load_latency = 20;
    send_tb(0, header_pack(11272, 8, 4, 0, 0, 1, 12160, 1), random_seed());
    send_tb(1, header_pack(256, 4, 1, 0, 1, 1, 1000, 2), random_seed());
    send_tb(1, header_pack(10248, 2, 1, 0, 1, 1, 3006, 3), random_seed());
    wait_idle(40000, "stalls, first transmissions");
    send_tb(0, header_pack(11272, 8, 4, 2, 0, 0, 12160, 1), random_seed());
    send_tb(1, header_pack(256, 4, 1, 3, 1, 0, 1000, 2), random_seed());
    send_tb(0, header_pack(256, 6, 2, 0, 1, 1, 1200, 4), random_seed());
    send_tb(1, header_pack(10248, 2, 1, 1, 1, 0, 3006, 3), random_seed());
    wait_idle(60000, "stalls, retransmissions");
    llr_gap_pct = '{0, 0};
    dec_cb_stall_pct = 0;
    dec_req_gap_pct = 0;
    load_req_stall_pct = 0;
    load_gap_pct = 0;
    drain_stall_pct = 0;
    load_latency = 0;
    send_tb(0, header_pack(256, 2, 1, 0, 1, 1, 1200, 5), random_seed());
    wait_idle(10000, "stalls, without back-pressure");

    // Two blocks, one on each codeword, with the second stream's data a few cycles behind the first, while slice 0
    // holds a block whose last read is held back. The slices clear between pairs, so each pair takes slices 1
    // and 2, and for one of the delays both become done in the same cycle. The drain must still take them one
    // after the other.
    begin
      int held;
      int slice;
      cycles(300);
      dec_hold_last = 1;
      send(0, header_pack(256, 2, 1, 0, 1, 1, 200, 8), random_seed(), -1, 1, 0, held);
      wait_serial(held, held);
      while (!slot_described[held] || !slot_drained[held])
        @(posedge clk);
      dec_hold_last = 0;
      slice = slot_info[held].slice;
      for (int delay = 2; delay <= 8; delay++) begin
        int serial [2];
        int id [2];
        int waited;
        cycles(300);
        send(0, header_pack(256, 2, 1, 0, 1, 0, 200, 6), random_seed(), -1, 1, 40, serial[0]);
        send(1, header_pack(256, 2, 1, 0, 1, 0, 200, 7), random_seed(), -1, 1, 40 + delay, serial[1]);
        wait_serial(serial[0], id[0]);
        wait_serial(serial[1], id[1]);
        waited = 0;
        while ((slot_used[id[0]] || slot_used[id[1]]) && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
        if (slot_used[id[0]] || slot_used[id[1]])
          fail($sformatf("stalls: blocks done together at delay %0d did not finish", delay));
      end
      u_apb.write(REG_RELEASE, 32'(1 << slice));
      slot_read_done[held] = 1;
      slot_retire(held);
    end
    check_counters("stalls");
  endtask

  // Core reset alone: mid-combine with a load half delivered, then the same transport block again, and in each
  // clk cycle of a settings transfer
  task automatic test_reset_core();
    logic [63:0] probe;
    int core_from;
    int core_to;
    logic [63:0] retx;
    logic [31:0] retx_seed;
    int answer_words;
    int sent_before;
    int addr_list [$];
    logic [63:0] data_list [$];
    logic [31:0] ctrl;
    if (!$value$plusargs("core_sweep_from=%d", core_from))
      core_from = 56;
    if (!$value$plusargs("core_sweep_to=%d", core_to))
      core_to = 132;
    probe = header_pack(256, 8, 1, 2, 1, 1, 400, 6);

    set_lbrm(1, 20000);
    send_tb(0, header_pack(11272, 8, 4, 0, 0, 1, 12160, 2), random_seed());
    wait_idle(20000, "reset_core first transmission");
    store_answer(0, 2, 0, tb_seg[0][2], addr_list, data_list);
    answer_words = addr_list.size();

    load_gap_pct = 60;
    retx = header_pack(11272, 8, 4, 1, 0, 0, 12160, 2);
    retx_seed = random_seed();
    sent_before = load_beats_sent;
    send_tb(0, retx, retx_seed);
    while (load_beats_sent - sent_before < answer_words / 2)
      @(posedge clk);
    core_reset();
    load_gap_pct = 0;

    // A read and an APB access in the first cycle after the reset
    dec_extra_slice.push_back(0);
    dec_extra_addr.push_back(0);
    u_apb.read(REG_CTRL, ctrl);
    if (ctrl != 32'h1)
      fail($sformatf("CTRL reads %h after a core reset, expected 1", ctrl));
    send_tb(0, retx, retx_seed);
    wait_idle(30000, "reset_core, the transport block again");
    if (flush_requests != 2 || flush_answers != 2)
      fail($sformatf("reset_core: %0d flush requests and %0d answers, expected 2", flush_requests, flush_answers));
    check_counters("reset_core, restart");

    // New data offered in the first cycle after a reset must see zero prior
    send_tb(1, header_pack(11272, 8, 4, 0, 0, 1, 12160, 3), random_seed());
    send_tb(0, header_pack(11272, 6, 3, 2, 0, 0, 11160, 2), random_seed());
    cycles(900);
    core_reset_begin();
    repeat (CORE_RESET_CYCLES - 7) @(negedge clk);
    send_tb(0, header_pack(11272, 8, 4, 0, 0, 1, 12160, 4), random_seed());
    send_tb(1, header_pack(11272, 8, 4, 0, 0, 1, 12160, 5), random_seed());
    dec_extra_slice.push_back(7);
    dec_extra_addr.push_back(3);
    repeat (2) @(negedge clk);
    core_reset_end();
    wait_idle(30000, "reset_core, new data after the reset");
    check_counters("reset_core");
    u_protocol.check_flush_count();
    u_protocol.check_lost_invalidate();

    // Core reset in each clk cycle of a settings transfer. The loop of transfers runs freely, and llr0_ready
    // rises in the cycle after the core takes its first transfer after a core reset, which fixes the loop's
    // phase. The CTRL write then rides the next transfer, which starts 6 pclk cycles (about 60 clk) after that
    // cycle and ends 6 pclk cycles later. The probe header is offered in the first cycle after the reset ends
    // and must be taken with the written value. STATUS is read while the probe runs and must come back with
    // every slice but the probe's own free. Seven free slices need the clear after this reset, so that value
    // can only come from a status transfer after it, and the round ends with the probe.
    u_apb.write(REG_LBRM, 32'd256);
    for (int k = core_from; k <= core_to; k++) begin
      bit enable;
      longint unsigned taken;
      int serial;
      int id;
      int other;
      enable = k[0];
      core_reset();
      while (llr0_ready !== 1'b1)
        @(posedge clk);
      taken = cycle;
      fork
        u_apb.write(REG_CTRL, {31'b0, enable});
      join_none
      while (cycle < taken + k)
        @(posedge clk);
      core_reset();
      lbrm_en = enable;
      tbs_lbrm = 256;
      send(1, probe, random_seed(), -1, 1, 0, serial);
      fork
        begin
          wait_serial(serial, id);
          wait_idle(5000, $sformatf("probe after the core reset %0d cycles into the loop", k));
        end
        await_others_free(300, $sformatf("core reset %0d cycles into the loop", k), other);
      join
      if (id >= 0 && other >= 0 && other != slot_info[id].slice)
        fail($sformatf("core reset %0d cycles into the loop: STATUS shows slice %0d taken, the probe is in slice %0d",
                       k, other, slot_info[id].slice));
    end
    check_all_free("reset_core, settings transfer", 260);
    check_counters("reset_core, settings transfer");
    u_reset_check.check_shortest("reset_core");
  endtask

  // APB reset alone in traffic, and in each pclk cycle of a settings transfer
  task automatic check_reset_values(string where, bit at_once);
    logic [31:0] rdata;
    logic slverr;
    u_apb.access(0, REG_ID, '0, rdata, slverr, at_once);
    if (rdata !== ID_VALUE || slverr !== 1'b0)
      fail($sformatf("%s: ID reads %h slverr %b in the first cycle after the APB reset", where, rdata, slverr));
    u_apb.check(REG_CTRL, 32'h0, {where, " CTRL"});
    u_apb.check(REG_LBRM, 32'h0, {where, " LBRM"});
    u_apb.check(REG_THRESH_LO, 32'h1209_0401, {where, " THRESH_LO"});
    u_apb.check(REG_THRESH_HI, 32'h0050_3420, {where, " THRESH_HI"});
    u_apb.check(REG_LEVEL_LO, 32'h0C06_0200, {where, " LEVEL_LO"});
    u_apb.check(REG_LEVEL_HI, 32'h6040_2818, {where, " LEVEL_HI"});
  endtask

  task automatic test_reset_apb();
    logic [63:0] probe;
    int unused;
    int sweep;
    if (!$value$plusargs("sweep=%d", sweep))
      sweep = 16;
    probe = header_pack(256, 8, 1, 2, 1, 1, 400, 6);

    // In traffic; the counters survive
    send(1, header_pack(256, 3, 1, 0, 1, 1, 1200, 1), random_seed(), 10, 1, 0, unused);
    send_tb(0, header_pack(11272, 8, 4, 0, 0, 1, 12160, 1), random_seed());
    send_tb(1, header_pack(11272, 6, 3, 0, 0, 1, 11160, 2), random_seed());
    cycles(600);
    apb_reset_begin();
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    preset_n = 1;
    check_reset_values("APB reset in traffic", 1);
    wait_idle(30000, "reset_apb traffic");
    check_counters("reset_apb");

    // APB reset in each pclk cycle of a settings transfer: the core ends with the reset values, and the counters,
    // which the APB reset leaves, come back through the status crossing
    for (int k = 0; k < sweep; k++) begin
      longint reset_end;
      u_apb.write(REG_LBRM, 32'd256);
      u_apb.write(REG_CTRL, 32'd1);
      pclk_cycles(k);
      apb_reset();
      reset_end = longint'(cycle);

      // Register reads beside the probe. The reset values reach the core within the settling time, and the
      // register reads take longer than that before the counters are read. The probe moves no counter.
      fork
        begin
          check_reset_values($sformatf("APB reset %0d cycles after CTRL", k), 1);
          check_counters($sformatf("APB reset %0d cycles after CTRL", k), 0);
        end
        begin
          while (longint'(cycle) < reset_end + settle_cycles())
            @(posedge clk);
          send_tb(0, probe, random_seed());
          wait_idle(5000, $sformatf("probe after the APB reset at %0d", k));
        end
      join
    end

    check_counters("reset_apb sweep");
    u_reset_check.check_shortest("reset_apb");
  endtask

  // Both resets, alone and together, from a random traffic state
  task automatic random_traffic(int round);
    for (int cw = 0; cw < 2; cw++)
      for (int i = 0; i < 2; i++) begin
        int kind;
        int proc;
        kind = $urandom % 4;
        proc = 2 * i + 4 * cw + 8 * (round % 2);
        case (kind)
          0: send_tb(cw, header_pack(11272, 8, 4, $urandom % 4, 0, 1, 12160, proc), random_seed());
          1: send_tb(cw, header_pack(256, 4, 1, $urandom % 4, 1, 1, 1000, proc), random_seed());
          2: send_tb(cw, header_pack(10248, 2, 1, $urandom % 4, 1, 1, 3006, proc), random_seed());
          default: send_tb(cw, header_pack(256, 6, 2, $urandom % 4, 1, 1, 1200, proc), random_seed());
        endcase
      end
  endtask

  // Accesses on the core ports that wait for the first cycle after the resets end
  task automatic first_cycle_accesses();
    send_tb(0, header_pack(256, 2, 1, 0, 1, 1, 1200, 14), random_seed());
    dec_extra_slice.push_back($urandom % 8);
    dec_extra_addr.push_back($urandom % 2048);
  endtask

  // Both resets at exactly their minimum lengths: asserted together, so the core ends first, or the APB reset
  // first with the core reset asserted in its last pclk cycle, so the APB reset ends first
  task automatic both_at_minimum(bit apb_first);
    fork
      begin
        if (apb_first)
          repeat (APB_RESET_CYCLES) @(negedge pclk);
        core_reset_begin();
        repeat (CORE_RESET_CYCLES - 7) @(negedge clk);
        if (apb_first)
          first_cycle_accesses();
        repeat (2) @(negedge clk);
        core_reset_end();
      end
      begin
        apb_reset_begin();
        repeat (APB_RESET_CYCLES - 1) @(negedge pclk);
        if (!apb_first)
          first_cycle_accesses();
        apb_reset_end();
      end
    join
  endtask

  // Random start: with the simulator's random initial state, registered outputs hold random bits until the
  // power-up reset acts
  initial begin
    int ones;
    @(posedge clk);
    ones = $countones({dec_rsp_data, drain_data, dec_cb_k, dec_cb_ncb, load_req_tag});
    if ($test$plusargs("random_start")) begin
      $display("harq_tb: %0d output bits set before the power-up reset acted", ones);
      if (ones == 0)
        fail("random_start: every output sampled before the power-up reset acted is 0, so the start state is not random");
    end
  end

  // Both resets asserted in one instant at their minimum lengths, after CTRL = 1 and TBS_LBRM = 256 have reached
  // the core. The APB half's reset acts 2 to 3 pclk cycles after preset_n falls, which can be after the core's
  // hold-off following its own reset has ended, while that half's request still holds the settings from before
  // the reset. The steps assert the resets at falling clk edges spread over the 11 after a rising pclk edge, so
  // they cover the pclk period. The probe is offered from inside the resets and must be taken with the power-up
  // settings, so its block's Ncb is the unlimited 1,800 and not 384. No llrN_ready may rise before preset_n has
  // risen, and both must be high within 16 pclk cycles after the APB reset has ended.
  localparam int TOGETHER_STEPS = 8;

  task automatic both_together(int step, bit last);
    string where;
    logic [63:0] probe;
    int cw;
    int serial;
    int id;
    longint asserted_cycle;
    longint released_cycle;
    longint ready_cycle;
    realtime pclk_rose;
    realtime asserted;
    where = $sformatf("both resets together, step %0d", step);
    case_begin(where);
    cw = step % 2;
    probe = header_pack(256, 8, 1, 2, 1, 1, 400, 6 + cw);

    @(posedge pclk);
    pclk_rose = $realtime;
    repeat (1 + step * 11 / TOGETHER_STEPS) @(negedge clk);
    asserted = $realtime;
    asserted_cycle = longint'(cycle);
    rst_n = 0;
    preset_n = 0;
    for (int c = 0; c < 2; c++)
      llr_jobs[c].delete();
    llr_abort = '{1, 1};
    dec_abort = 1;
    ready_cycle = -1;
    fork
      begin
        repeat (4) @(negedge clk);
        drop_traffic();
        drain_cut = 1;
        lbrm_en = 0;
        tbs_lbrm = 0;
        quantizer_reset();
        send(cw, probe, random_seed(), -1, 1, 0, serial);
        repeat (CORE_RESET_CYCLES - 5) @(negedge clk);
        core_reset_end();
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        preset_n = 1;
      end
      begin
        // The ports may go on for 3 cycles until the core reset takes effect
        while (preset_n !== 1'b1) begin
          @(posedge clk);
          if (longint'(cycle) >= asserted_cycle + 4 && ready_cycle < 0 &&
              (llr0_ready !== 1'b0 || llr1_ready !== 1'b0)) begin
            ready_cycle = longint'(cycle);
            fail($sformatf("%s: llr0_ready %b llr1_ready %b %0d clk cycles after both resets fell, before preset_n rose",
                           where, llr0_ready, llr1_ready, ready_cycle - asserted_cycle));
          end
        end
      end
    join
    released_cycle = longint'(cycle);

    // The reset ends up to 3 pclk cycles after preset_n rises, and the settings arrive within 16 more
    if (ready_cycle < 0) begin
      bit seen [2];
      longint limit;
      seen = '{0, 0};
      limit = released_cycle + longint'($ceil((CROSSING_PCLK + 3) * 10.0 / period_ns));
      while (!(seen[0] && seen[1]) && longint'(cycle) <= limit) begin
        @(posedge clk);
        seen[0] |= llr0_ready === 1'b1;
        seen[1] |= llr1_ready === 1'b1;
      end
      ready_cycle = longint'(cycle);
      if (!(seen[0] && seen[1]))
        fail($sformatf("%s: llr0_ready %s and llr1_ready %s within %0d pclk cycles after preset_n rose",
                       where, seen[0] ? "rose" : "stayed low", seen[1] ? "rose" : "stayed low", CROSSING_PCLK + 3));
    end
    $display("harq_tb: %s: asserted %0.3f ns after pclk rose, llrN_ready high %0d clk cycles after preset_n rose",
             where, asserted - pclk_rose, ready_cycle - released_cycle);
    await_serial(serial, 3000, id);

    // The probe holds the settings from its header's acceptance, so the next step's can be written meanwhile
    begin
      int waited;
      waited = 0;
      while ((cw ? u_llr1.sending_header : u_llr0.sending_header) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
    end
    fork
      wait_idle(5000, where);
      if (!last)
        set_lbrm(1, 256);
    join
  endtask

  task automatic test_reset_both();
    int order;
    set_lbrm(1, 20000);
    for (int round = 0; round < 5; round++) begin
      random_traffic(round);
      cycles(200 + $urandom % 1500);
      order = round;
      $display("harq_tb: reset round %0d kind %0d at cycle %0d", round, order, cycle);
      if (order >= 3) begin
        both_at_minimum(order == 4);
        check_reset_values($sformatf("reset round %0d", round), 1);
        wait_idle(40000, $sformatf("reset round %0d", round));
        check_counters($sformatf("reset round %0d", round));
        check_all_free($sformatf("reset round %0d", round));
        continue;
      end
      case (order)
        0: core_reset_begin();
        1: apb_reset_begin();
        default: begin
          core_reset_begin();
          repeat ($urandom % 40) @(negedge pclk);
          apb_reset_begin();
        end
      endcase
      if (order != 0)
        repeat (APB_RESET_CYCLES - 1 + $urandom % 3) @(negedge pclk);
      if (order != 1)
        repeat (CORE_RESET_CYCLES - 5) @(negedge clk);

      // Accesses in the first cycle after the resets end
      first_cycle_accesses();
      if (order == 2 && $urandom % 2) begin
        core_reset_end();
        apb_reset_end();
      end else if (order == 2) begin
        @(negedge pclk);
        preset_n = 1;
        lbrm_en = 0;
        tbs_lbrm = 0;
        quantizer_reset();
        core_reset_end();
      end else if (order == 0)
        core_reset_end();
      else
        apb_reset_end();
      if (order != 0)
        check_reset_values($sformatf("reset round %0d", round), 0);
      if (order == 1) begin
        wait_idle(40000, $sformatf("reset round %0d", round));
      end else begin
        wait_idle(40000, $sformatf("reset round %0d", round));
      end
      check_counters($sformatf("reset round %0d", round));
      check_all_free($sformatf("reset round %0d", round));
      if (round == 0)
        set_lbrm(0, 0);
    end

    set_lbrm(1, 256);
    u_apb.check(REG_CTRL, 32'h1, "CTRL before both resets together");
    for (int step = 0; step < TOGETHER_STEPS; step++)
      both_together(step, step == TOGETHER_STEPS - 1);
    check_reset_values("both resets together", 0);
    check_counters("both resets together");
    check_all_free("both resets together");
    u_reset_check.check_shortest("reset_both");
  endtask

  // Register map, reset values, slverr, settings reaching the core, RELEASE and ID
  task automatic test_apb();
    logic [31:0] rdata;
    logic slverr;
    int id;
    int slice;
    // Most LLRs fall in index 1 of level 1, so two small negative LLRs on one position sum to exactly -2
    int custom_thresh [1:7] = '{1, 100, 110, 115, 120, 124, 127};
    int custom_level [0:7] = '{0, 1, 100, 110, 115, 120, 124, 127};
    logic [11:0] outside [] = '{12'h01C, 12'h024, 12'h028, 12'h02C, 12'h044, 12'h0F8, 12'h100, 12'h800, 12'hFFC};

    check_reset_values("apb", 0);
    u_apb.check(REG_RELEASE, 32'h0, "RELEASE");
    check_all_free("apb");
    check_counters("apb");
    u_apb.check(12'h0FD, ID_VALUE, "ID with address bits 1:0 set");
    u_apb.check(12'h0FE, ID_VALUE, "ID with address bits 1:0 set");

    // Read-write fields
    u_apb.write(REG_CTRL, 32'hFFFF_FFFF);
    u_apb.check(REG_CTRL, 32'h1, "CTRL all ones");
    u_apb.write(REG_LBRM, 32'hFFFF_FFFF);
    u_apb.check(REG_LBRM, 32'h001F_FFFF, "LBRM all ones");
    u_apb.write(REG_THRESH_LO, 32'hFFFF_FFFF);
    u_apb.check(REG_THRESH_LO, 32'h7F7F_7F7F, "THRESH_LO all ones");
    u_apb.write(REG_THRESH_HI, 32'hFFFF_FFFF);
    u_apb.check(REG_THRESH_HI, 32'h007F_7F7F, "THRESH_HI all ones");
    u_apb.write(REG_LEVEL_LO, 32'hFFFF_FFFF);
    u_apb.check(REG_LEVEL_LO, 32'h7F7F_7F7F, "LEVEL_LO all ones");
    u_apb.write(REG_LEVEL_HI, 32'hFFFF_FFFF);
    u_apb.check(REG_LEVEL_HI, 32'h7F7F_7F7F, "LEVEL_HI all ones");
    u_apb.write(REG_CTRL, 32'h0);
    u_apb.write(REG_LBRM, 32'h0012_3456);
    u_apb.check(REG_LBRM, 32'h0012_3456, "LBRM pattern");
    u_apb.check(REG_CTRL, 32'h0, "CTRL zero");

    // Read-only registers ignore writes
    u_apb.write(REG_ID, 32'h0);
    u_apb.check(REG_ID, ID_VALUE, "ID after a write");
    u_apb.write(REG_STATUS, 32'h0);
    u_apb.write(REG_HDR_REJECT, 32'hFFFF_FFFF);
    u_apb.write(REG_STALE, 32'hFFFF_FFFF);
    u_apb.check(REG_HDR_REJECT, 32'h0, "HDR_REJECT after a write");
    u_apb.check(REG_STALE, 32'(stale_count), "STALE after a write");
    check_all_free("apb after writes to STATUS");

    // Addresses outside the map
    foreach (outside[i]) begin
      u_apb.access(0, outside[i], '0, rdata, slverr);
      if (slverr !== 1'b1)
        fail($sformatf("read of %h outside the map: slverr %b", outside[i], slverr));
      u_apb.access(1, outside[i], 32'hFFFF_FFFF, rdata, slverr);
      if (slverr !== 1'b1)
        fail($sformatf("write of %h outside the map: slverr %b", outside[i], slverr));
    end
    u_apb.write(REG_LBRM, 32'h0);
    u_apb.write(REG_THRESH_LO, 32'h1209_0401);
    u_apb.write(REG_THRESH_HI, 32'h0050_3420);
    u_apb.write(REG_LEVEL_LO, 32'h0C06_0200);
    u_apb.write(REG_LEVEL_HI, 32'h6040_2818);
    check_reset_values("apb after writes outside the map", 0);

    // Settings reaching the core: LBRM and the quantizer
    set_lbrm(1, 256);
    send_tb(0, header_pack(256, 8, 1, 2, 1, 1, 400, 1), random_seed());
    wait_idle(5000, "apb, LBRM");
    set_lbrm(0, 256);
    send_tb(1, header_pack(256, 8, 1, 2, 1, 1, 400, 1), random_seed());
    wait_idle(5000, "apb, LBRM off");
    set_quantizer(custom_thresh, custom_level);
    send_tb(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 2), random_seed());
    send_tb(1, header_pack(256, 2, 1, 1, 1, 1, 2400, 3), random_seed());
    wait_idle(10000, "apb, quantizer");
    send_tb(0, header_pack(256, 4, 1, 1, 1, 0, 1000, 2), random_seed());
    wait_idle(10000, "apb, quantizer retransmission");
    quantizer_reset();
    set_quantizer(thresh, level);

    // RELEASE of a held slice and of a free one
    dec_hold_last = 1;
    send(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 4), random_seed(), -1, 1, 0, id);
    wait_serial(id, id);
    while (!slot_drained[id] || !slot_described[id])
      @(posedge clk);
    dec_hold_last = 0;
    cycles(200);
    slice = slot_info[id].slice;
    pclk_cycles(SETTLE_PCLK);
    u_apb.check(REG_STATUS, {8'h00, 8'h00, 8'(1 << slice), 8'hFF & ~8'(1 << slice)}, "STATUS with a held slice");
    u_apb.write(REG_RELEASE, 32'(1 << slice) | 32'(1 << ((slice + 3) % 8)));
    u_apb.check(REG_RELEASE, 32'h0, "RELEASE after a write");
    slot_read_done[id] = 1;
    slot_retire(id);
    pclk_cycles(SETTLE_PCLK);
    dec_extra_slice.push_back(slice);
    dec_extra_addr.push_back(0);
    check_all_free("apb after RELEASE", release_cycles());
    send_tb(1, header_pack(256, 4, 1, 0, 1, 1, 1000, 5), random_seed());
    wait_idle(10000, "apb, after RELEASE");

    // RELEASE of a slice whose drain message has started: the message must finish, then the slice clears
    cycles(300);
    dec_hold_last = 1;
    send(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 6), random_seed(), -1, 1, 0, id);
    wait_serial(id, id);
    while (slot_drain_beat[id] < 8)
      @(posedge clk);
    drain_hold = 1;
    while (!slot_described[id])
      @(posedge clk);
    cycles(200);
    slice = slot_info[id].slice;
    u_apb.write(REG_RELEASE, 32'(1 << slice));
    pclk_cycles(SETTLE_PCLK);
    drain_hold = 0;
    begin
      int waited;
      waited = 0;
      while (!slot_drained[id] && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    if (!slot_drained[id])
      fail($sformatf("apb: the drain message of slice %0d did not finish after its RELEASE (%0d of %0d beats)",
                     slice, slot_drain_beat[id], slot_info[id].drain_words));
    dec_hold_last = 0;
    slot_read_done[id] = 1;
    slot_retire(id);
    check_all_free("apb after RELEASE during a drain", release_cycles());
    send_tb(0, header_pack(256, 4, 1, 0, 1, 1, 1000, 7), random_seed());
    wait_idle(10000, "apb, after RELEASE during a drain");
    u_apb.check(REG_ID, ID_VALUE, "ID");
    check_counters("apb");
  endtask

  // Requirement 2 cases outside the sign-off runs: one-block transport blocks of 12 beats back to back, and a run
  // of retransmissions at the redundancy version of their new data. A run starts 8 cycles after the reset, so this
  // one first waits for the slices' clear.
  task automatic test_throughput();
    check_all_free("throughput, after the reset", SLICE_CLEAR_CYCLES);
    short_block_run("twelve_beat", 4, 96, 200);
    short_block_run("thirteen_beat", 1, 104, 400);
    short_block_run("fourteen_beat", 2, 112, 400);
    same_version_run("burst_run", 10, 8192);
    check_counters("throughput");
  endtask

  // The cases that load an 8-lane combiner hardest: the G 50,688 transport block three times, whose every word is
  // a read-modify-write, and the aligned burst once, each as new data and then again at rv2. A run starts 8 cycles
  // after the reset, so this one first waits for the slices' clear.
  task automatic test_combiner();
    check_all_free("combiner, after the reset", SLICE_CLEAR_CYCLES);
    same_version_run("repeat_run", 3, 50688);
    same_version_run("burst_pair", 1, 8192);
    check_counters("combiner");
  endtask

  // Run

  initial begin
    int unsigned seed_value;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    seed = seed_value;
    void'($urandom(seed));
    pclk_phase_ns = real'($urandom % 5000) / 1000.0;
    verbose = $test$plusargs("verbose");
    $display("harq_tb: test %s seed %0d period %0.3f ns", test, seed, period_ns);
    case_begin(test);

    rst_n = 0;
    preset_n = 0;
    expect_flush = 1;
    awaiting_flush = 1;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        preset_n = 1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
      end
    join
    cycles(8);

    case (test)
      "workload": test_workload();
      "retx": test_retx();
      "modes": test_modes();
      "wrap": test_wrap();
      "rows": test_rows();
      "burst": test_burst();
      "throughput": test_throughput();
      "combiner": test_combiner();
      "errors": test_errors();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "apb": test_apb();
      default: fail($sformatf("unknown test %s", test));
    endcase

    case (test)
      "rows": begin
        closed_spans();
        case_begin("rows, spans while the last words combine");
        late_load_spans();
      end
      "errors": release_cases();
      "stalls": port_order_cases();
      "apb": settings_at_acceptance();
      default: ;
    endcase

    cycles(20);
    $display("FIGURE cycles %0d", cycle);
    $display("harq_tb: %0d blocks checked, %0d reads, %0d drain messages, %0d load requests", blocks_checked,
             dec_reads_issued, drain_messages, load_requests);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 400000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
