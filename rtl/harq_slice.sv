// Combining slice: one code block's circular buffer in eight 256x64 banks.
// LLRs are compressed, steered to their interleaver rows, placed by the row
// position generators and gathered into words that the bank pipeline combines
// with the buffer. Once done, the decoder reads the block and the written span
// drains to the HARQ store, then the banks clear for the next block.
module harq_slice #(
  parameter int COMBINE_LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out,
  input  logic [48:0] cfg_thresh,
  input  logic [55:0] cfg_level,
  input  logic        blk_valid,
  input  logic [20:0] blk_e,
  input  logic [14:0] blk_k0,
  input  logic [14:0] blk_ncb,
  input  logic [3:0]  blk_qm,
  input  logic [14:0] blk_fill_start,
  input  logic [13:0] blk_fill_len,
  input  logic        blk_ndi,
  input  logic        blk_release,
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [63:0] llr_data,
  input  logic [7:0]  llr_mask,
  input  logic        llr_close,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic        load_last,
  input  logic        load_empty,
  input  logic [63:0] load_data,
  input  logic [10:0] load_addr,
  input  logic        rd_valid,
  input  logic [10:0] rd_addr,
  input  logic        rd_last,
  output logic        rd_rsp_valid,
  output logic        rd_rsp_err,
  output logic [63:0] rd_rsp_data,
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic        drain_last,
  output logic [10:0] drain_addr,
  output logic [63:0] drain_data,
  output logic        st_free,
  output logic        st_done,
  output logic        st_busy,
  output logic        st_err,
  output logic [10:0] st_span_first,
  output logic [11:0] st_span_count,
  output logic [10:0] st_wspan_first,
  output logic [11:0] st_wspan_count
);

  function automatic int entries_of(int row);
    if (row < 2) begin
      return 4;
    end else if (row < 6) begin
      return 2;
    end else begin
      return 1;
    end
  endfunction

  assign scan_out = 12'd0;

  // Quantizer settings
  logic [48:0] thresh;
  logic [55:0] level;

  always_ff @(posedge clk) begin
    thresh <= cfg_thresh;
    level <= cfg_level;
  end

  // Life cycle
  logic       rst;
  logic       rst_next;
  logic       begin_block;
  logic       flush;
  logic       drain_stop;
  logic       start;
  logic       clear_active;
  logic [7:0] clear_addr;
  logic       in_setup;
  logic       in_busy;
  logic       finishing;
  logic       in_done;
  logic       setup_done;
  logic       combine_ending;
  logic       combine_idle;
  logic       span_go;
  logic       span_done;
  logic       read_last_seen;
  logic       drain_last_seen;
  logic       close_seen;
  logic       drain_open;
  logic       readable;
  logic [11:0] span_end;
  logic [10:0] nwords;
  logic        load_outside;

  // Last word of the soft-bit span, past W where the span wraps
  assign span_end = {1'b0, st_span_first} + st_span_count - 12'd1;

  slice_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .blk_valid(blk_valid),
    .blk_release(blk_release),
    .setup_done(setup_done),
    .combine_ending(combine_ending),
    .combine_idle(combine_idle),
    .span_done(span_done),
    .read_last_seen(read_last_seen),
    .drain_last_seen(drain_last_seen),
    .drain_open(drain_open),
    .close_seen(close_seen),
    .span_row_first(st_span_first[10:3]),
    .span_row_last(span_end[10:3]),
    .span_wraps(span_end >= {1'b0, nwords} || st_span_count == 12'd0 || load_outside),
    .rst(rst),
    .rst_next(rst_next),
    .flush(flush),
    .drain_stop(drain_stop),
    .start(start),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .in_setup(in_setup),
    .in_busy(in_busy),
    .finishing(finishing),
    .in_done(in_done),
    .readable(readable),
    .st_free(st_free),
    .st_done(st_done),
    .st_busy(st_busy),
    .st_err(st_err)
  );

  // Block set-up
  logic [20:0]      e;
  logic [3:0]       qm;
  logic             ndi;
  logic [14:0]      nr;
  logic [14:0]      fill_start;
  logic [14:0]      fill_count;
  logic [3:0]       ncb_low;
  logic             no_wrap;
  logic [14:0]      first_pos;
  logic [20:0]      quotient;
  logic [10:0]      filler_word_lo;
  logic [10:0]      filler_word_hi;
  logic [10:0]      filler_words;
  logic [3:0][14:0] nr_minus;
  logic             row_load;
  logic [1:0]       row_pair;
  logic [1:0][14:0] row_rank;
  logic [1:0][14:0] row_distance;

  slice_setup u_setup (
    .clk(clk),
    .flush(flush),
    .scan_en(scan_en),
    .start(start),
    .blk_e(blk_e),
    .blk_k0(blk_k0),
    .blk_ncb(blk_ncb),
    .blk_qm(blk_qm),
    .blk_fill_start(blk_fill_start),
    .blk_fill_len(blk_fill_len),
    .blk_ndi(blk_ndi),
    .e(e),
    .qm(qm),
    .ndi(ndi),
    .nr(nr),
    .fill_start(fill_start),
    .fill_count(fill_count),
    .nwords(nwords),
    .ncb_low(ncb_low),
    .no_wrap(no_wrap),
    .first_pos(first_pos),
    .quotient(quotient),
    .filler_word_lo(filler_word_lo),
    .filler_word_hi(filler_word_hi),
    .filler_words(filler_words),
    .nr_minus(nr_minus),
    .row_load(row_load),
    .row_pair(row_pair),
    .row_rank(row_rank),
    .row_distance(row_distance),
    .setup_done(setup_done)
  );

  // LLR ingress
  logic        llr_head_valid;
  logic [63:0] llr_head_data;
  logic [7:0]  llr_head_mask;
  logic        llr_head_close;
  logic        llr_head_pop;
  logic        llr_accept;

  assign llr_ready = llr_accept;
  logic        ended;

  slice_ingress_fifo #(
    .WIDTH(73)
  ) u_llr_fifo (
    .clk(clk),
    .flush(flush || rst_next),
    .scan_en(scan_en),
    .allow((in_busy && !ended) || setup_done),
    .in_valid(llr_valid),
    .in_data({llr_close, llr_mask, llr_data}),
    .in_ready(llr_accept),
    .out_valid(llr_head_valid),
    .out_data({llr_head_close, llr_head_mask, llr_head_data}),
    .out_pop(llr_head_pop)
  );

  // Compression and steering
  logic                  advance;
  logic                  s2_valid;
  logic [7:0][3:0]       s2_entry_valid;
  logic [7:0][3:0][3:0]  s2_entry_code;
  logic [7:0][2:0]       s2_row_count;
  logic                  steer_empty;

  slice_steer u_steer (
    .clk(clk),
    .flush(flush),
    .scan_en(scan_en),
    .thresh(thresh),
    .e(e),
    .qm(qm),
    .begin_block(setup_done),
    .active(in_busy),
    .head_valid(llr_head_valid),
    .head_llr(llr_head_data),
    .head_mask(llr_head_mask),
    .head_close(llr_head_close),
    .head_pop(llr_head_pop),
    .advance(advance),
    .s2_valid(s2_valid),
    .s2_entry_valid(s2_entry_valid),
    .s2_entry_code(s2_entry_code),
    .s2_row_count(s2_row_count),
    .ended(ended),
    .close_seen(close_seen),
    .empty(steer_empty)
  );

  // Position generators
  logic                  s4_valid;
  logic                  s4_fresh;
  logic [7:0][3:0]       s4_entry_valid;
  logic [7:0][3:0][3:0]  s4_entry_code;
  logic [7:0][3:0][14:0] s4_entry_pos;
  logic [7:0][14:0]      ranks;
  logic [7:0][14:0]      distances;
  logic                  position_empty;

  slice_position u_position (
    .clk(clk),
    .flush(flush),
    .scan_en(scan_en),
    .nr_minus(nr_minus),
    .fill_start(fill_start),
    .fill_count(fill_count),
    .row_load(row_load),
    .row_pair(row_pair),
    .row_rank(row_rank),
    .row_distance(row_distance),
    .advance(advance),
    .s2_valid(s2_valid),
    .s2_entry_valid(s2_entry_valid),
    .s2_entry_code(s2_entry_code),
    .s2_row_count(s2_row_count),
    .s4_valid(s4_valid),
    .s4_fresh(s4_fresh),
    .s4_entry_valid(s4_entry_valid),
    .s4_entry_code(s4_entry_code),
    .s4_entry_pos(s4_entry_pos),
    .ranks(ranks),
    .distances(distances),
    .empty(position_empty)
  );

  // Coalescers
  logic             drain_fill;
  logic [7:0]       row_pending;
  logic [7:0]       row_waiting;
  logic [7:0][2:0]  row_bank;
  logic [7:0][7:0]  row_bank_addr;
  logic [7:0][63:0] row_codes;
  logic [7:0][15:0] row_mask;
  logic [7:0]       row_direct;
  logic [7:0]       row_enqueue;
  logic [7:0]       row_take;
  logic [7:0]       row_empty;
  logic [7:0]       row_at_last;
  logic [7:0]       row_spare_load;
  logic [7:0][63:0] row_leave_codes;
  logic [7:0][15:0] row_leave_mask;
  logic [7:0][10:0] row_leave_word;
  logic [7:0]       row_fill_held;
  logic [7:0][10:0] row_fill_word;
  logic [7:0]       spare_offer;
  logic [10:0]      last_word;

  assign drain_fill = ended && steer_empty && position_empty;
  assign advance = !(|row_pending);
  assign last_word = nwords - 11'd1;

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam int ENTRIES = entries_of(row);

    logic [ENTRIES-1:0]       valid_in;
    logic [ENTRIES-1:0][3:0]  code_in;
    logic [ENTRIES-1:0][14:0] pos_in;

    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      assign valid_in[k] = s4_entry_valid[row][k];
      assign code_in[k] = s4_entry_code[row][k];
      assign pos_in[k] = s4_entry_pos[row][k];
    end

    slice_coalescer #(
      .ENTRIES(ENTRIES)
    ) u_coalescer (
      .clk(clk),
      .flush(flush),
      .scan_en(scan_en),
      .direct_ok(ndi && no_wrap),
      .beat_valid(s4_valid),
      .advance(advance),
      .entry_valid(valid_in),
      .entry_code(code_in),
      .entry_pos(pos_in),
      .drain_fill(drain_fill),
      .last_word(last_word),
      .spare_offer(spare_offer[row]),
      .pending(row_pending[row]),
      .at_last(row_at_last[row]),
      .spare_load(row_spare_load[row]),
      .leave_codes(row_leave_codes[row]),
      .leave_mask(row_leave_mask[row]),
      .leave_word(row_leave_word[row]),
      .fill_held(row_fill_held[row]),
      .fill_word(row_fill_word[row]),
      .out_bank(row_bank[row]),
      .out_bank_addr(row_bank_addr[row]),
      .out_codes(row_codes[row]),
      .out_mask(row_mask[row]),
      .out_direct(row_direct[row]),
      .out_waiting(row_waiting[row]),
      .out_enqueue(row_enqueue[row]),
      .out_take(row_take[row]),
      .empty(row_empty[row])
    );
  end

  // Spare issue word
  logic        spare_waiting;
  logic        spare_first;
  logic [2:0]  spare_owner;
  logic [2:0]  spare_bank;
  logic [7:0]  spare_bank_addr;
  logic        spare_direct;
  logic [63:0] spare_codes;
  logic [15:0] spare_mask;
  logic        spare_enqueue;
  logic        spare_take;
  logic        spare_empty;

  slice_spare_word u_spare (
    .clk(clk),
    .flush(flush),
    .scan_en(scan_en),
    .direct_ok(ndi && no_wrap),
    .row_at_last(row_at_last),
    .row_pending(row_pending),
    .row_spare_load(row_spare_load),
    .row_leave_codes(row_leave_codes),
    .row_leave_mask(row_leave_mask),
    .row_leave_word(row_leave_word),
    .row_take(row_take),
    .offer(spare_offer),
    .waiting(spare_waiting),
    .first(spare_first),
    .owner(spare_owner),
    .bank(spare_bank),
    .bank_addr(spare_bank_addr),
    .direct(spare_direct),
    .codes(spare_codes),
    .mask(spare_mask),
    .enqueue(spare_enqueue),
    .take(spare_take),
    .empty(spare_empty)
  );

  // Prior soft bits
  logic        load_done;
  logic        load_transfer;
  logic        load_accept;

  assign load_transfer = load_valid && load_ready;
  assign load_ready = load_accept;

  // A prior word at or above W, from a store that answers with an earlier
  // Ncb, is written but lies in no span of the block, so the clear after the
  // block then takes every row
  always_ff @(posedge clk) begin
    if (flush || start) begin
      load_outside <= 1'b0;
    end else if (load_transfer && !load_empty && load_addr >= nwords) begin
      load_outside <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      load_done <= 1'b0;
    end else if (start) begin
      load_done <= blk_ndi;
    end else if (load_transfer && load_last) begin
      load_done <= 1'b1;
    end
  end

  // Loaded span so far, from the first prior word to the last, which tells a
  // narrow combiner the row words that it can merge without a pass
  logic        load_seen;
  logic [10:0] load_first;
  logic [10:0] load_reach;

  if (COMBINE_LANES != 16) begin : g_load_reach
    logic        load_word;
    logic [11:0] distance;

    assign load_word = load_transfer && !load_empty && (load_addr < nwords);
    assign distance = {1'b0, load_addr} - {1'b0, load_first};

    always_ff @(posedge clk) begin
      if (flush || start) begin
        load_seen <= 1'b0;
      end else if (load_word) begin
        load_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (load_word && !load_seen) begin
        load_first <= load_addr;
        load_reach <= 11'd0;
      end else if (load_word) begin
        load_reach <= distance[11] ? distance[10:0] + nwords : distance[10:0];
      end
    end
  end else begin : g_no_load_reach
    assign load_seen = 1'b0;
    assign load_first = 11'd0;
    assign load_reach = 11'd0;
  end

  // Words that the LLRs have reached
  logic [10:0] query_word;
  logic        touched;
  logic [7:0][10:0] start_words;

  slice_load_track u_track (
    .clk(clk),
    .flush(flush),
    .scan_en(scan_en),
    .setting_up(in_setup),
    .tracking(in_busy),
    .qm(qm),
    .fill_start(fill_start),
    .fill_count(fill_count),
    .row_load(row_load),
    .row_pair(row_pair),
    .row_rank(row_rank),
    .ranks(ranks),
    .distances(distances),
    .word(query_word),
    .touched(touched),
    .start_words(start_words)
  );

  // Direct load writes
  logic [7:0]  write_now;
  logic [7:0]  head_valid;
  logic [7:0]  reserve;
  logic [1:0][2:0] slot_bank;
  logic        slot_free;
  logic        slot_fill;
  logic [10:0] fill_addr;
  logic [63:0] fill_data;
  logic [7:0]  direct_select;
  logic [7:0]  direct_addr;
  logic [63:0] direct_data;
  logic        direct_empty;

  slice_load_direct u_load_direct (
    .clk(clk),
    .flush(flush || rst_next),
    .scan_en(scan_en),
    .allow((in_setup || in_busy) && !load_done && !(load_transfer && load_last)),
    .load_valid(load_valid),
    .load_empty(load_empty),
    .load_addr(load_addr),
    .load_data(load_data),
    .load_ready(load_accept),
    .enable((in_setup || in_busy) && !clear_active),
    .nwords(nwords),
    .ncb_low(ncb_low),
    .query_word(query_word),
    .touched(touched),
    .write_now(write_now),
    .head_valid(head_valid),
    .slot_bank(slot_bank),
    .slot_free(slot_free),
    .reserve(reserve),
    .slot_fill(slot_fill),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .write_select(direct_select),
    .write_addr(direct_addr),
    .write_data(direct_data),
    .empty(direct_empty)
  );

  // Read-modify-write slots for touched words
  logic [1:0]       slot_valid;
  logic [1:0][10:0] slot_addr;
  logic [1:0][63:0] slot_data;
  logic [1:0]       slot_take;
  logic             slots_empty;

  slice_load_slots u_load_slots (
    .clk(clk),
    .flush(flush || rst_next),
    .scan_en(scan_en),
    .fill_valid(slot_fill),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .slot_free(slot_free),
    .slot_valid(slot_valid),
    .slot_addr(slot_addr),
    .slot_bank(slot_bank),
    .slot_data(slot_data),
    .slot_take(slot_take),
    .empty(slots_empty)
  );

  // Bank queues of pointers to the waiting words
  logic [7:0]       queue_full;
  logic [7:0]       queue_write;
  logic [7:0][12:0] queue_data;
  logic [7:0][12:0] head;
  logic [7:0]       queue_pop;
  logic [7:0]       queue_behind;
  logic [7:0]       queue_empty;

  slice_word_issue u_word_issue (
    .clk(clk),
    .flush(flush),
    .row_waiting(row_waiting),
    .row_bank(row_bank),
    .row_bank_addr(row_bank_addr),
    .row_direct(row_direct),
    .row_enqueue(row_enqueue),
    .spare_waiting(spare_waiting),
    .spare_first(spare_first),
    .spare_owner(spare_owner),
    .spare_bank(spare_bank),
    .spare_bank_addr(spare_bank_addr),
    .spare_direct(spare_direct),
    .spare_enqueue(spare_enqueue),
    .queue_full(queue_full),
    .queue_write(queue_write),
    .queue_data(queue_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_queue
    slice_bank_queue #(
      .DEPTH(8),
      .WIDTH(13)
    ) u_queue (
      .clk(clk),
      .flush(flush),
      .scan_en(scan_en),
      .write(queue_write[bank]),
      .write_data(queue_data[bank]),
      .full(queue_full[bank]),
      .head_valid(head_valid[bank]),
      .head(head[bank]),
      .pop(queue_pop[bank]),
      .behind(queue_behind[bank]),
      .empty(queue_empty[bank])
    );
  end

  // Read-modify-write pipeline
  logic [63:0]      bank_word;
  logic             prior_capture;
  logic [2:0]       prior_bank;
  logic [7:0]       cmd_enable;
  logic [7:0]       cmd_write;
  logic [7:0][7:0]  cmd_addr;
  logic [63:0]      write_data;
  logic             combine_pipe_tail;
  logic             combine_pipe_idle;

  // Slot words that a row has still to issue
  // A fill word leaves only with later LLRs, so it holds a slot only while a
  // beat is offered, and a source that waits for the load cannot stop it.
  logic [1:0] slot_hold;

  if (COMBINE_LANES != 16) begin : g_slot_hold
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_hold[slot] = spare_waiting && spare_bank == slot_bank[slot] && spare_bank_addr == slot_addr[slot][10:3];
        for (int row = 0; row < 8; row++) begin
          if (llr_valid && row_fill_held[row] && row_fill_word[row] == slot_addr[slot]) begin
            slot_hold[slot] = 1'b1;
          end
          if (row_waiting[row] && row_bank[row] == slot_bank[slot] && row_bank_addr[row] == slot_addr[slot][10:3]) begin
            slot_hold[slot] = 1'b1;
          end
        end
      end
    end
  end else begin : g_no_slot_hold
    assign slot_hold = 2'b00;
  end

  slice_combine #(
    .LANES(COMBINE_LANES)
  ) u_combine (
    .clk(clk),
    .flush(flush),
    .scan_en(scan_en),
    .level(level),
    .thresh(thresh),
    .head_valid(head_valid),
    .head(head),
    .head_behind(queue_behind),
    .pop(queue_pop),
    .row_codes(row_codes),
    .row_mask(row_mask),
    .row_take(row_take),
    .spare_codes(spare_codes),
    .spare_mask(spare_mask),
    .spare_take(spare_take),
    .slot_valid(slot_valid),
    .slot_hold(slot_hold),
    .slot_addr(slot_addr),
    .slot_bank(slot_bank),
    .slot_data(slot_data),
    .slot_take(slot_take),
    .reserve(reserve),
    .fresh_ok(no_wrap),
    .nwords(nwords),
    .load_seen(load_seen),
    .load_first(load_first),
    .load_reach(load_reach),
    .write_now(write_now),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .prior_word(bank_word),
    .prior_capture(prior_capture),
    .prior_bank(prior_bank),
    .cmd_enable(cmd_enable),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .write_data(write_data),
    .tail(combine_pipe_tail),
    .idle(combine_pipe_idle)
  );

  // The span unit starts once the rows and the load have ended, ahead of
  // the combiner's last words
  always_ff @(posedge clk) begin
    if (flush) begin
      span_go <= 1'b0;
    end else begin
      span_go <= in_busy && ended && steer_empty && position_empty && load_done;
    end
  end

  // Every term is a flop or a compare of a few, so the state takes the AND
  // in the same cycle
  assign combine_ending = span_go && (&row_empty) && spare_empty && direct_empty && slots_empty && (&queue_empty)
                          && combine_pipe_tail;
  assign combine_idle = combine_ending && combine_pipe_idle;

  // Banks
  logic [7:0]  read_hit;
  logic [7:0]  read_addr;
  logic        read_capture;
  logic [2:0]  read_bank;
  logic [63:0] read_word;
  logic [7:0]  drain_hit;
  logic [7:0]  drain_bank_addr;
  logic        drain_capture;
  logic [2:0]  drain_bank;

  slice_banks u_banks (
    .clk(clk),
    .scan_en(scan_en),
    .read_hit(read_hit),
    .read_addr(read_addr),
    .drain_hit(drain_hit),
    .drain_addr(drain_bank_addr),
    .cmd_enable(cmd_enable),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .write_data(write_data),
    .direct_select(direct_select),
    .direct_addr(direct_addr),
    .direct_data(direct_data),
    .read_capture(read_capture),
    .read_bank(read_bank),
    .read_word(read_word),
    .word_capture(in_done ? drain_capture : prior_capture),
    .word_bank(in_done ? drain_bank : prior_bank),
    .word(bank_word)
  );

  // Decoder reads
  slice_read u_read (
    .clk(clk),
    .flush(rst),
    .done(readable),
    .nwords(nwords),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .read_hit(read_hit),
    .read_addr(read_addr),
    .read_capture(read_capture),
    .read_bank(read_bank),
    .read_word(read_word),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_err(rd_rsp_err),
    .rd_rsp_data(rd_rsp_data),
    .last_seen(read_last_seen)
  );

  // Drain
  slice_drain u_drain (
    .clk(clk),
    .flush(flush),
    .scan_en(scan_en),
    .start(finishing),
    .span_first(st_wspan_first),
    .span_count(st_wspan_count),
    .nwords(nwords),
    .filler_word_lo(filler_word_lo),
    .filler_word_hi(filler_word_hi),
    .filler_words(filler_words),
    .read_hit(read_hit),
    .drain_hit(drain_hit),
    .drain_addr(drain_bank_addr),
    .word_capture(drain_capture),
    .word_bank(drain_bank),
    .word(bank_word),
    .stop(drain_stop),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_last(drain_last),
    .drain_word(drain_addr),
    .drain_data(drain_data),
    .last_seen(drain_last_seen),
    .message_open(drain_open)
  );

  // Spans
  // The load can start two cycles after the start strobe, so the span tracker
  // clears one cycle after it.
  always_ff @(posedge clk) begin
    begin_block <= start;
  end

  slice_span u_span (
    .clk(clk),
    .flush(flush),
    .begin_block(begin_block),
    .first_pos(first_pos),
    .nwords(nwords),
    .nr(nr),
    .e(e),
    .quotient(quotient),
    .filler_word_lo(filler_word_lo),
    .filler_words(filler_words),
    .fill_start(fill_start),
    .fill_count(fill_count),
    .ranks(ranks),
    .start_words(start_words),
    .beat_fresh(s4_fresh),
    .entry_valid(s4_entry_valid),
    .load_word(load_transfer && !load_empty),
    .load_addr(load_addr),
    .finish(span_go),
    .finished(span_done),
    .wspan_first(st_wspan_first),
    .wspan_count(st_wspan_count),
    .span_first(st_span_first),
    .span_count(st_span_count)
  );

endmodule
