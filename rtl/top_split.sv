// Block sequencer and splitter of one codeword. The sequencer walks the
// blocks of each parsed transport block, asks the allocator for a slice one
// block ahead and queues the assigned blocks in stream order. The splitter
// cuts the FIFO's beats at block boundaries, E LLRs a block, sends a
// straddling beat to both slices at once, closes the open block of a stream
// that ends early and releases the slices of blocks that got no LLR, and
// drops beats of rejected headers and beats past G. The rest of a block whose
// slice is released is read from the FIFO and dropped. A header with no block
// of its stream still open is popped straight from IDLE, and the first beat
// of the new block leaves in the cycle that WAIT_BLOCK finds the block, so
// back-to-back transport blocks lose no cycle at the boundary.
module top_split
  import harq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    head_valid,
  input  logic                    head_header,
  input  logic                    head_last,
  input  logic [63:0]             head_data,
  output logic                    head_pop,

  input  logic                    parse_valid,
  input  logic                    parse_reject,
  input  logic                    parse_ndi,
  input  logic [PROC_W-1:0]       parse_proc,
  input  logic                    parse_bg,
  input  logic [3:0]              parse_qm,
  input  logic [8:0]              parse_blocks,
  input  logic [8:0]              parse_short_blocks,
  input  logic [E_W-1:0]          parse_e_short,
  input  logic [5:0]              parse_symbol_bits,
  input  logic [NCB_W-1:0]        parse_k0,
  input  logic [NCB_W-1:0]        parse_ncb,
  input  logic [ZC_W-1:0]         parse_zc,
  input  logic [K_W-1:0]          parse_k,
  input  logic [FILL_W-1:0]       parse_fill,
  input  logic [NCB_W-1:0]        parse_fill_start,
  input  logic [FILL_W-1:0]       parse_fill_len,
  output logic                    parse_take,

  output logic                    want,
  input  logic                    grant,
  input  logic [2:0]              grant_slice,
  input  logic [15:0]             pending,
  input  logic [SLICES-1:0]       released,
  output logic [E_W-1:0]          block_e,
  output logic [NCB_W-1:0]        block_k0,
  output logic [NCB_W-1:0]        block_ncb,
  output logic [3:0]              block_qm,
  output logic [NCB_W-1:0]        block_fill_start,
  output logic [FILL_W-1:0]       block_fill_len,
  output logic                    block_ndi,
  output logic [PROC_W-1:0]       block_proc,
  output logic [BLOCK_W-1:0]      block_index,
  output logic                    block_last,
  output logic                    block_bg,
  output logic [ZC_W-1:0]         block_zc,
  output logic [K_W-1:0]          block_k,
  output logic [FILL_W-1:0]       block_fill,

  output logic                    invalidate,
  output logic [PROC_W-1:0]       invalidate_proc,
  output logic                    short_event,
  output logic                    long_event,
  output logic [SLICES-1:0]       drop_slices,

  output logic                    llr_valid,
  output logic [SPINE_BEAT_W-1:0] llr_beat,
  input  logic                    llr_ready
);

  typedef enum logic [2:0] {
    IDLE,
    STREAM,
    DROP,
    HEADER,
    END_CLOSE,
    WAIT_BLOCK
  } split_state_t;

  // Active transport block
  logic                tb_active;
  logic [1:0]          seq_id;
  logic [BLOCK_W-1:0]  index;
  logic                ndi;
  logic [PROC_W-1:0]   proc;
  logic                bg;
  logic [3:0]          qm;
  logic [8:0]          blocks;
  logic [8:0]          short_blocks;
  logic [E_W-1:0]      e_short;
  logic [5:0]          symbol_bits;
  logic [NCB_W-1:0]    k0;
  logic [NCB_W-1:0]    ncb;
  logic [ZC_W-1:0]     zc;
  logic [K_W-1:0]      k;
  logic [FILL_W-1:0]   fill;
  logic [NCB_W-1:0]    fill_start;
  logic [FILL_W-1:0]   fill_len;
  logic                block_clk;

  // Block queue, entry 0 is the block being filled
  logic [1:0]          q_valid;
  logic [1:0]          q_reject;
  logic [1:0]          q_fresh;
  logic [1:0]          q_gone;
  logic [1:0]          q_last;
  logic [1:0][2:0]     q_slice;
  logic [1:0][E_W-1:0] q_e;
  logic [1:0][1:0]     q_id;

  // Splitter
  split_state_t        state;
  split_state_t        state_next;
  logic [2:0]          lane;
  logic [2:0]          lane_next;
  logic [1:0]          stream_id;
  logic                after_block;
  logic                closing;
  logic                seq_old;
  logic                room;
  logic                invalidate_busy;
  logic                push;
  logic                push_reject;
  logic [E_W-1:0]      push_e;
  logic [1:0]          push_id;
  logic                push_last;

  assign room = !q_valid[1];
  assign seq_old = tb_active && seq_id == stream_id;
  assign closing = state == HEADER || state == END_CLOSE;

  // Sequencer
  // A new-data header waits while the last invalidate of its process is
  // still to be sent, so that each invalidate has its own place in the order.
  assign invalidate_busy = parse_ndi && !parse_reject && pending[parse_proc];
  assign parse_take = parse_valid && !tb_active && (!parse_reject || room) && !invalidate_busy;
  assign want = tb_active && room && !(closing && seq_old);
  assign invalidate = parse_take && !parse_reject && parse_ndi;
  assign invalidate_proc = parse_proc;

  assign block_e = 9'(index) < short_blocks ? e_short : e_short + E_W'(symbol_bits);
  assign block_k0 = k0;
  assign block_ncb = ncb;
  assign block_qm = qm;
  assign block_fill_start = fill_start;
  assign block_fill_len = fill_len;
  assign block_ndi = ndi;
  assign block_proc = proc;
  assign block_index = index;
  assign block_last = 9'(index) == blocks - 1'b1;
  assign block_bg = bg;
  assign block_zc = zc;
  assign block_k = k;
  assign block_fill = fill;

  assign push = (grant && want) || (parse_take && parse_reject);
  assign push_reject = !(grant && want);
  assign push_e = block_e;
  assign push_id = (grant && want) ? seq_id : seq_id + 1'b1;
  assign push_last = block_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_active <= 1'b0;
      seq_id <= '0;
    end else begin
      if (parse_take) begin
        seq_id <= seq_id + 1'b1;
        tb_active <= !parse_reject;
      end else if (grant && want && block_last) begin
        tb_active <= 1'b0;
      end else if (closing && seq_old) begin
        tb_active <= 1'b0;
      end
    end
  end

  // Settings of the transport block, held from its parse
  clock_gate u_block_gate (
    .clk(clk),
    .enable(parse_take),
    .test_en(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    ndi <= parse_ndi;
    proc <= parse_proc;
    bg <= parse_bg;
    qm <= parse_qm;
    blocks <= parse_blocks;
    short_blocks <= parse_short_blocks;
    e_short <= parse_e_short;
    symbol_bits <= parse_symbol_bits;
    k0 <= parse_k0;
    ncb <= parse_ncb;
    zc <= parse_zc;
    k <= parse_k;
    fill <= parse_fill;
    fill_start <= parse_fill_start;
    fill_len <= parse_fill_len;
  end

  always_ff @(posedge clk) begin
    if (parse_take) begin
      index <= '0;
    end else if (grant && want) begin
      index <= index + 1'b1;
    end
  end

  // Splitter decision for this cycle
  logic            issue;
  logic            a_valid;
  logic            b_valid;
  logic            a_close;
  logic            b_close;
  logic [3:0]      a_count;
  logic [3:0]      b_count;
  logic            pop0;
  logic            pop1;
  logic [E_W-1:0]  e0_next;
  logic [E_W-1:0]  e1_next;
  logic            out_ready;
  logic [3:0]      avail;
  logic [3:0]      split;
  logic [3:0]      b_avail;
  logic            a_fills;
  logic            b_fills;
  logic            b_exact;
  logic            old0;
  logic            old1;
  logic            drop0;
  logic            drop1;
  logic            touch0;
  logic            touch1;
  logic            found;
  logic            start;
  logic            streaming;

  assign avail = 4'd8 - 4'(lane);
  assign a_fills = q_e[0] >= E_W'(avail);
  assign split = 4'(lane) + q_e[0][3:0];
  assign b_avail = 4'd8 - split;
  assign b_fills = q_e[1] > E_W'(b_avail);
  assign b_exact = q_e[1] == E_W'(b_avail);
  assign old0 = q_valid[0] && !q_reject[0] && q_id[0] == stream_id;
  assign old1 = q_valid[1] && !q_reject[1] && q_id[1] == stream_id;
  assign found = q_valid[0] && q_id[0] == stream_id + 1'b1;
  assign start = state == WAIT_BLOCK && found && !q_reject[0];
  assign streaming = state == STREAM || start;

  always_comb begin
    issue = 1'b0;
    a_valid = 1'b0;
    b_valid = 1'b0;
    a_close = 1'b0;
    b_close = 1'b0;
    a_count = '0;
    b_count = '0;
    pop0 = 1'b0;
    pop1 = 1'b0;
    e0_next = q_e[0];
    e1_next = q_e[1];
    head_pop = 1'b0;
    state_next = state;
    lane_next = lane;
    short_event = 1'b0;
    long_event = 1'b0;
    drop0 = 1'b0;
    drop1 = 1'b0;
    case (state)
      IDLE, DROP: begin
        if (head_valid && head_header && (old0 || seq_old)) begin
          state_next = HEADER;
        end else if (head_valid && head_header) begin
          head_pop = 1'b1;
          state_next = WAIT_BLOCK;
        end else if (head_valid) begin
          head_pop = 1'b1;
          long_event = state == IDLE && after_block;
        end
      end
      HEADER, END_CLOSE: begin
        // Only a block that has LLRs is closed; the others never started
        if (old0 && q_fresh[0]) begin
          pop0 = 1'b1;
          pop1 = old1;
          drop0 = 1'b1;
          drop1 = old1;
        end else if (old0) begin
          if (out_ready) begin
            issue = 1'b1;
            a_valid = 1'b1;
            a_close = 1'b1;
            pop0 = 1'b1;
            pop1 = old1;
            drop1 = old1;
          end
        end else if (!seq_old) begin
          head_pop = state == HEADER;
          state_next = state == HEADER ? WAIT_BLOCK : IDLE;
        end
      end
      WAIT_BLOCK, STREAM: begin
        if (state == WAIT_BLOCK && found) begin
          state_next = q_reject[0] ? DROP : STREAM;
          pop0 = q_reject[0];
        end
        if (streaming) begin
          if (head_valid && head_header) begin
            state_next = HEADER;
            short_event = 1'b1;
          end else if (head_valid && q_valid[0] && out_ready) begin
            issue = 1'b1;
            a_valid = 1'b1;
            if (a_fills) begin
              a_count = avail;
              head_pop = 1'b1;
              lane_next = '0;
              e0_next = q_e[0] - E_W'(avail);
              if (q_e[0] == E_W'(avail)) begin
                pop0 = 1'b1;
                if (q_last[0]) begin
                  state_next = IDLE;
                end else if (head_last) begin
                  state_next = END_CLOSE;
                  short_event = 1'b1;
                end
              end else if (head_last) begin
                a_close = 1'b1;
                pop0 = 1'b1;
                state_next = END_CLOSE;
                short_event = 1'b1;
              end
            end else begin
              a_count = q_e[0][3:0];
              pop0 = 1'b1;
              if (q_last[0]) begin
                head_pop = 1'b1;
                lane_next = '0;
                state_next = IDLE;
              end else if (q_valid[1]) begin
                b_valid = 1'b1;
                if (b_fills || b_exact) begin
                  b_count = b_avail;
                  head_pop = 1'b1;
                  lane_next = '0;
                  e1_next = q_e[1] - E_W'(b_avail);
                  if (b_exact) begin
                    pop1 = 1'b1;
                    if (q_last[1]) begin
                      state_next = IDLE;
                    end else if (head_last) begin
                      state_next = END_CLOSE;
                      short_event = 1'b1;
                    end
                  end else if (head_last) begin
                    b_close = 1'b1;
                    pop1 = 1'b1;
                    state_next = END_CLOSE;
                    short_event = 1'b1;
                  end
                end else begin
                  b_count = q_e[1][3:0];
                  pop1 = 1'b1;
                  if (q_last[1]) begin
                    head_pop = 1'b1;
                    lane_next = '0;
                    state_next = IDLE;
                  end else begin
                    lane_next = 3'(split + q_e[1][3:0]);
                  end
                end
              end else begin
                lane_next = split[2:0];
              end
            end
          end
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Splitter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= '0;
      stream_id <= '0;
      after_block <= 1'b0;
    end else begin
      state <= state_next;
      lane <= lane_next;
      if (state == WAIT_BLOCK && state_next != WAIT_BLOCK) begin
        stream_id <= q_id[0];
      end
      if (streaming && state_next != STREAM) begin
        after_block <= 1'b1;
      end else if (state == DROP) begin
        after_block <= 1'b0;
      end
    end
  end

  assign drop_slices = (drop0 && !q_gone[0] ? SLICES'(1) << q_slice[0] : '0)
                       | (drop1 && !q_gone[1] ? SLICES'(1) << q_slice[1] : '0);
  assign touch0 = issue && a_valid && streaming;
  assign touch1 = issue && b_valid && streaming;

  // Block queue: pops first, then the push into the first free entry
  logic            shifted_valid;
  logic            keep_valid;
  logic [1:0]      hit;

  assign keep_valid = q_valid[0] && !pop0;
  assign shifted_valid = q_valid[1] && !pop1;
  assign hit[0] = q_valid[0] && !q_reject[0] && released[q_slice[0]];
  assign hit[1] = q_valid[1] && !q_reject[1] && released[q_slice[1]];

  // Blocks abandoned by a release. The allocator's release comes a cycle after
  // the RELEASE reaches it, so it finds a block granted in that cycle queued
  // here, and no later grant takes the slice before its clear.
  always_ff @(posedge clk) begin
    if (keep_valid) begin
      q_gone[0] <= q_gone[0] || hit[0];
      if (push) begin
        q_gone[1] <= 1'b0;
      end else begin
        q_gone[1] <= q_gone[1] || hit[1];
      end
    end else if (shifted_valid) begin
      q_gone[0] <= q_gone[1] || hit[1];
      q_gone[1] <= 1'b0;
    end else begin
      q_gone[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= '0;
    end else if (keep_valid) begin
      q_valid[0] <= 1'b1;
      q_valid[1] <= shifted_valid || push;
    end else begin
      q_valid[0] <= shifted_valid || push;
      q_valid[1] <= shifted_valid && push;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_valid) begin
      q_e[0] <= e0_next;
      q_fresh[0] <= q_fresh[0] && !touch0;
      if (push) begin
        q_fresh[1] <= 1'b1;
        q_reject[1] <= push_reject;
        q_last[1] <= push_last;
        q_slice[1] <= grant_slice;
        q_e[1] <= push_e;
        q_id[1] <= push_id;
      end
    end else if (shifted_valid) begin
      q_fresh[0] <= q_fresh[1] && !touch1;
      q_reject[0] <= q_reject[1];
      q_last[0] <= q_last[1];
      q_slice[0] <= q_slice[1];
      q_e[0] <= e1_next;
      q_id[0] <= q_id[1];
      if (push) begin
        q_fresh[1] <= 1'b1;
        q_reject[1] <= push_reject;
        q_last[1] <= push_last;
        q_slice[1] <= grant_slice;
        q_e[1] <= push_e;
        q_id[1] <= push_id;
      end
    end else if (push) begin
      q_fresh[0] <= 1'b1;
      q_reject[0] <= push_reject;
      q_last[0] <= push_last;
      q_slice[0] <= grant_slice;
      q_e[0] <= push_e;
      q_id[0] <= push_id;
    end
  end

  // Beat to the broadcast stage
  logic [8:0]  a_end;
  logic [8:0]  b_end;
  logic [7:0]  a_mask;
  logic [7:0]  b_mask;
  logic [7:0]  dest;

  assign a_end = 9'(4'(lane) + a_count);
  assign b_end = a_end + 9'(b_count);
  assign a_mask = 8'(((9'd1 << a_end) - 1'b1) & ~((9'd1 << lane) - 1'b1));
  assign b_mask = 8'(((9'd1 << b_end) - 1'b1) & ~((9'd1 << a_end) - 1'b1));

  // Parts for released slices are left out, and a beat with no part left is
  // not sent
  logic        a_send;
  logic        b_send;

  assign a_send = a_valid && !q_gone[0];
  assign b_send = b_valid && !q_gone[1];
  assign dest = (a_send ? 8'd1 << q_slice[0] : 8'd0) | (b_send ? 8'd1 << q_slice[1] : 8'd0);

  // The beat leaves for the first column stage, which delivers it along the spine
  top_stage #(.WIDTH(SPINE_BEAT_W)) u_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_valid(issue && (a_send || b_send)),
    .in_ready(out_ready),
    .in_data({dest, a_send, q_slice[0], a_mask, a_close, b_mask, b_close, head_data}),
    .out_valid(llr_valid),
    .out_ready(llr_ready),
    .out_data(llr_beat)
  );

endmodule
