// Drain arbiter and block table. It sends one message at a time: an
// invalidate, or the written words of the oldest done block. An invalidate
// for (cw, proc) waits until every block of that pair assigned before it has
// drained, and blocks assigned after it wait for it. The arbiter names the
// draining slice to the column stages, whose words reach the east output
// stage through them, and the next message starts after the last word has
// left the port. Each block's end here, drained or released, goes west to the
// allocator, which gives the slice again only after it.
module top_drain
  import harq_pkg::*;
#(
  parameter int RECORD_W = 4 + PROC_W + BLOCK_W + ZC_W + K_W + FILL_W + NCB_W
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,

  input  logic [1:0]                      invalidate_in,
  input  logic [1:0][PROC_W-1:0]          invalidate_proc_in,
  output logic                            invalidate_sent,
  output logic [4:0]                      invalidate_target,

  input  logic [SLICES-1:0]               assigned_in,
  input  logic [SLICES-1:0]               released_in,
  input  logic [RECORD_W-1:0]             record_in,
  input  logic [SLICES-1:0]               done,
  input  logic [SLICES-1:0][ADDR_W-1:0]   wspan_first,
  input  logic [SLICES-1:0][COUNT_W-1:0]  wspan_count,
  output logic [SLICES-1:0]               drained,

  output logic [SLICES-1:0]               table_cw,
  output logic [SLICES-1:0][PROC_W-1:0]   table_proc,
  output logic [SLICES-1:0][BLOCK_W-1:0]  table_block,
  output logic [SLICES-1:0]               table_last,
  output logic [SLICES-1:0]               table_bg,
  output logic [SLICES-1:0][ZC_W-1:0]     table_zc,
  output logic [SLICES-1:0][K_W-1:0]      table_k,
  output logic [SLICES-1:0][FILL_W-1:0]   table_fill,
  output logic [SLICES-1:0][NCB_W-1:0]    table_ncb,

  input  logic                            scan_en,
  output logic [SLICES-1:0]               select,
  input  logic                            column_valid,
  output logic                            column_ready,
  input  logic [ADDR_W+65:0]              column_beat,

  output logic                            drain_valid,
  input  logic                            drain_ready,
  output logic                            drain_last,
  output logic                            drain_inval,
  output logic                            drain_cw,
  output logic [PROC_W-1:0]               drain_proc,
  output logic [BLOCK_W-1:0]              drain_block,
  output logic                            drain_ndi,
  output logic [ADDR_W-1:0]               drain_addr,
  output logic [ADDR_W-1:0]               drain_span_first,
  output logic [COUNT_W-1:0]              drain_span_count,
  output logic [63:0]                     drain_data
);

  // Block starts, releases and invalidates, the last stage of the column
  // chain. They all take the same path from the west, so the drain sees them
  // in the order in which the allocator and the splitters made them. A
  // slice's table entry is written at the same edge as its start here.
  logic [1:0]                     invalidate;
  logic [1:0][PROC_W-1:0]         invalidate_proc;
  logic [SLICES-1:0]              assigned;
  logic [SLICES-1:0]              released;
  logic [SLICES-1:0]              table_ndi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate <= '0;
      assigned <= '0;
      released <= '0;
    end else begin
      invalidate <= invalidate_in;
      assigned <= assigned_in;
      released <= released_in;
    end
  end

  always_ff @(posedge clk) begin
    invalidate_proc <= invalidate_proc_in;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_table
    logic table_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(assigned_in[s]),
      .test_en(scan_en),
      .gated_clk(table_clk)
    );

    // The entry holds the complement, so that the flops' inverted outputs
    // feed the selection without an inverter on every bit
    logic [RECORD_W-1:0] entry_inverted;

    always_ff @(posedge table_clk) begin
      entry_inverted <= ~record_in;
    end

    assign {table_cw[s], table_proc[s], table_block[s], table_last[s], table_ndi[s],
            table_bg[s], table_zc[s], table_k[s], table_fill[s], table_ncb[s]} = ~entry_inverted;
  end

  typedef enum logic [2:0] {
    IDLE,
    INVALIDATE,
    SELECT,
    STREAM,
    FINISH
  } drain_state_t;

  drain_state_t      state;
  logic [4:0]        target;
  logic [2:0]        slice;
  logic              pushed;
  logic              sent;
  logic              sent_last;
  logic              finished;
  logic [SLICES-1:0] owed;
  logic [SLICES-1:0] behind;
  logic [SLICES-1:0] done_before;
  logic [SLICES-1:0] in_drain;
  logic [2*16-1:0]   invalidate_pending;
  logic              invalidate_done;

  assign invalidate_done = state == INVALIDATE && sent;

  // Sent invalidates go west through the spine stage to the load path and
  // the splitters, which keep their own copy of the pending set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_sent <= 1'b0;
    end else begin
      invalidate_sent <= invalidate_done;
    end
  end

  always_ff @(posedge clk) begin
    invalidate_target <= target;
  end

  // Pending invalidates, one per codeword and process
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if ((invalidate[0] && 5'(i) == {1'b0, invalidate_proc[0]}) || (invalidate[1] && 5'(i) == {1'b1, invalidate_proc[1]})) begin
          invalidate_pending[i] <= 1'b1;
        end else if (invalidate_done && 5'(i) == target) begin
          invalidate_pending[i] <= 1'b0;
        end
      end
    end
  end

  // Blocks still to drain. A block assigned while its pair has an invalidate
  // pending is behind it; the others hold back the next invalidate of the pair.
  // A release that comes with the block's start abandons the block. drained
  // takes the end of a message from a register of finished, which keeps it
  // off the path from drain_ready.
  logic              finished_q;
  logic [SLICES-1:0] dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_q <= 1'b0;
    end else begin
      finished_q <= finished;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_owed
    logic [4:0] pair;

    assign pair = {table_cw[s], table_proc[s]};
    assign in_drain[s] = state != IDLE && state != INVALIDATE && slice == s;
    assign dropped[s] = (owed[s] || assigned[s]) && released[s] && !in_drain[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[s] <= 1'b0;
        behind[s] <= 1'b0;
        drained[s] <= 1'b0;
      end else begin
        owed[s] <= (owed[s] || assigned[s]) && !(finished && slice == s) && !dropped[s];
        if (assigned[s]) begin
          behind[s] <= invalidate_pending[pair] && !(invalidate_done && target == pair);
        end else if (invalidate_done && target == pair) begin
          behind[s] <= 1'b0;
        end
        drained[s] <= (finished_q && slice == s) || dropped[s];
      end
    end
  end

  // Invalidates that no older block of their pair holds back
  // A block holds back its pair from the cycle after its start reaches the
  // table, the first cycle in which an invalidate that reached the table with
  // it can be pending.
  logic [31:0] held_back;
  logic [31:0] ready_pairs;
  logic [4:0]  lowest;
  logic        any_ready;

  logic [31:0] holding;

  always_comb begin
    holding = '0;
    for (int s = 0; s < SLICES; s++) begin
      if ((owed[s] && !behind[s]) || (assigned[s] && !invalidate_pending[{table_cw[s], table_proc[s]}])) begin
        holding[{table_cw[s], table_proc[s]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_back <= holding;
  end

  assign ready_pairs = invalidate_pending & ~held_back;
  assign any_ready = |ready_pairs;

  always_comb begin
    lowest = '0;
    for (int i = 31; i >= 0; i--) begin
      if (ready_pairs[i]) begin
        lowest = 5'(i);
      end
    end
  end

  // Age order of done blocks: older[i][j] is set when block i became done
  // before block j, and for two in one cycle by the lower slice number.
  logic [SLICES-1:0]              rise;
  logic [SLICES-1:0]              waiting;
  logic [SLICES-1:0]              candidate;
  logic [SLICES-1:0]              oldest;
  logic [SLICES-1:0][SLICES-1:0]  older;
  logic [2:0]                     chosen;
  logic                           any_candidate;

  assign rise = done & ~done_before;
  assign waiting = done_before & owed;
  assign candidate = waiting & ~behind & ~released;
  assign any_candidate = |candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_before <= '0;
    end else begin
      done_before <= done;
    end
  end

  for (genvar i = 0; i < SLICES; i++) begin : g_age_row
    for (genvar j = 0; j < SLICES; j++) begin : g_age_column
      if (i != j) begin : g_pair
        always_ff @(posedge clk) begin
          if (rise[j]) begin
            older[i][j] <= waiting[i] || (rise[i] && i < j);
          end else if (rise[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_oldest
    logic [SLICES-1:0] ahead;

    for (genvar i = 0; i < SLICES; i++) begin : g_ahead
      assign ahead[i] = candidate[i] && older[i][s];
    end

    assign oldest[s] = candidate[s] && !(|ahead);
  end

  always_comb begin
    chosen = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (oldest[s]) begin
        chosen = 3'(s);
      end
    end
  end

  // Written span of the selected slice, registered in the spine. It is
  // copied to the port fields in every cycle of the stream, which starts two
  // cycles before the first word can reach the port.
  logic [ADDR_W-1:0]  wspan_first_q;
  logic [COUNT_W-1:0] wspan_count_q;

  always_ff @(posedge clk) begin
    wspan_first_q <= wspan_first[slice];
    wspan_count_q <= wspan_count[slice];
  end

  // Collection: the column stages, then the east output stage
  // The column of a slice that left done before its first word sends an
  // abandon beat in place of the message, which ends it here.
  logic                streaming;
  logic                beat_abandon;
  logic                beat_last;
  logic [ADDR_W-1:0]   beat_addr;
  logic [63:0]         beat_data;
  logic                word_valid;
  logic                arrived;
  logic                out_in_valid;
  logic                out_in_ready;
  logic [ADDR_W+65:0]  out_data;

  assign streaming = state == STREAM;

  for (genvar s = 0; s < SLICES; s++) begin : g_select
    assign select[s] = streaming && slice == s;
  end

  assign {beat_abandon, beat_last, beat_addr, beat_data} = column_beat;
  assign word_valid = column_valid && !beat_abandon;
  assign column_ready = beat_abandon || out_in_ready;
  assign arrived = column_valid && column_ready;
  assign out_in_valid = word_valid || (state == INVALIDATE && !pushed);

  // The two flags lead the word and are cleared in the register when no beat
  // is held, so drain_inval and drain_last come straight from flops.
  top_stage #(.WIDTH(ADDR_W + 66), .FLAGS(2), .OUT_PORT(1)) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_valid(out_in_valid),
    .in_ready(out_in_ready),
    .in_data(word_valid ? {1'b0, beat_last, beat_addr, beat_data} : {1'b1, 1'b1, ADDR_W'(0), 64'd0}),
    .out_valid(drain_valid),
    .out_ready(drain_ready),
    .out_data(out_data)
  );

  assign {drain_inval, drain_last, drain_addr, drain_data} = out_data;
  assign sent = drain_valid && drain_ready;
  assign sent_last = sent && drain_last;
  assign finished = state == FINISH && (sent_last || !drain_valid);

  // Message sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pushed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          pushed <= 1'b0;
          if (any_ready) begin
            state <= INVALIDATE;
          end else if (any_candidate) begin
            state <= SELECT;
          end
        end
        INVALIDATE: begin
          if (out_in_ready && !word_valid) begin
            pushed <= 1'b1;
          end
          if (sent) begin
            state <= IDLE;
          end
        end
        SELECT: begin
          state <= done_before[slice] ? STREAM : FINISH;
        end
        STREAM: begin
          if (arrived && beat_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finished) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Message fields, held for the whole message
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      target <= lowest;
      slice <= chosen;
      drain_cw <= lowest[4];
      drain_proc <= lowest[3:0];
      drain_block <= '0;
      drain_ndi <= 1'b1;
      drain_span_first <= '0;
      drain_span_count <= '0;
      if (!any_ready) begin
        drain_cw <= table_cw[chosen];
        drain_proc <= table_proc[chosen];
        drain_block <= table_block[chosen];
        drain_ndi <= table_ndi[chosen];
      end
    end
    if (state == STREAM) begin
      drain_span_first <= wspan_first_q;
      drain_span_count <= wspan_count_q;
    end
  end

endmodule
