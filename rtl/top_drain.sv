// Drain arbiter and block table. Messages go out one after another: an
// invalidate, or the written words of the oldest done block. An invalidate
// for (cw, proc) waits until every block of that pair assigned before it has
// drained, and blocks assigned after it wait for it. The arbiter names the
// draining slice, and the next one while the first still streams, to the
// column stages, whose words reach the east output stage through them in
// message order. Each block's end at the port, or its release, goes west to
// the allocator, which gives the slice again only after it.
module top_drain
  import harq_pkg::*;
#(
  parameter int RECORD_W = 4 + PROC_W + BLOCK_W + ZC_W + K_W + FILL_W + NCB_W,
  parameter int MESSAGE_W = 1 + PROC_W + BLOCK_W + 1 + ADDR_W + COUNT_W + 3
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
  output logic [SLICES-1:0]               select_wait,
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

  // Messages in flight: the block whose words the column stages carry now,
  // and the next one, named while the first still streams so that its words
  // follow without a gap. Every beat that reaches the output stage carries
  // its message's fields and slice, so a message ends where it leaves the port.
  logic              current_valid;
  logic [2:0]        current_slice;
  logic              current_started;
  logic              next_valid;
  logic [2:0]        next_slice;
  logic              pick;
  logic              chain_end;
  logic              sent;
  logic              sent_block_last;
  logic [2:0]        port_slice;
  logic              port_inval;
  logic [4:0]        port_pair;
  logic              inval_push;
  logic              issue;
  logic              invalidate_done;
  logic [SLICES-1:0] owed;
  logic [SLICES-1:0] behind;
  logic [SLICES-1:0] done_before;
  logic [SLICES-1:0] selected;
  logic [SLICES-1:0] at_port;
  logic [SLICES-1:0] in_drain;
  logic [SLICES-1:0] ended;
  logic [2*16-1:0]   invalidate_pending;
  logic [2*16-1:0]   issued;
  logic [2*16-1:0]   open_pairs;
  logic [31:0]       held_back;
  logic [31:0]       holding;
  logic [31:0]       ready_pairs;
  logic [4:0]        lowest;
  logic              any_ready;
  logic              beat_abandon;

  assign invalidate_done = sent && port_inval;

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
    invalidate_target <= port_pair;
  end

  // Pending invalidates, one per codeword and process. An issued one is in
  // the output stage, ahead of every block message that follows, so blocks
  // of its pair assigned from then on are no longer behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= '0;
      issued <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if ((invalidate[0] && 5'(i) == {1'b0, invalidate_proc[0]}) || (invalidate[1] && 5'(i) == {1'b1, invalidate_proc[1]})) begin
          invalidate_pending[i] <= 1'b1;
        end else if (invalidate_done && 5'(i) == port_pair) begin
          invalidate_pending[i] <= 1'b0;
        end
        if (invalidate_done && 5'(i) == port_pair) begin
          issued[i] <= 1'b0;
        end else if (issue && 5'(i) == lowest) begin
          issued[i] <= 1'b1;
        end
      end
    end
  end

  assign open_pairs = invalidate_pending & ~issued;

  // Blocks still to drain. A block assigned while its pair has an invalidate
  // pending is behind it; the others hold back the next invalidate of the pair.
  // A release that comes with the block's start abandons the block. A block
  // ends when its last word leaves the port, or when its column returns an
  // abandon beat in place of its message. drained is registered in the
  // cycle of the end, two gates behind drain_ready.
  logic [SLICES-1:0] dropped;

  for (genvar s = 0; s < SLICES; s++) begin : g_owed
    logic [4:0] pair;

    assign pair = {table_cw[s], table_proc[s]};
    assign selected[s] = (current_valid && current_slice == s) || (next_valid && next_slice == s);
    assign in_drain[s] = selected[s] || at_port[s];
    assign dropped[s] = (owed[s] || assigned[s]) && released[s] && !in_drain[s];
    assign ended[s] = (sent_block_last && port_slice == s) || (chain_end && beat_abandon && current_slice == s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[s] <= 1'b0;
        behind[s] <= 1'b0;
        at_port[s] <= 1'b0;
        drained[s] <= 1'b0;
      end else begin
        owed[s] <= (owed[s] || assigned[s]) && !ended[s] && !dropped[s];
        if (assigned[s]) begin
          behind[s] <= open_pairs[pair] && !(issue && lowest == pair);
        end else if (issue && lowest == pair) begin
          behind[s] <= 1'b0;
        end
        at_port[s] <= (at_port[s] || (chain_end && !beat_abandon && current_slice == s)) && !(sent_block_last && port_slice == s);
        drained[s] <= ended[s] || dropped[s];
      end
    end
  end

  // Invalidates that no older block of their pair holds back
  // A block holds back its pair from the cycle after its start reaches the
  // table, the first cycle in which an invalidate that reached the table with
  // it can be pending.
  always_comb begin
    holding = '0;
    for (int s = 0; s < SLICES; s++) begin
      if ((owed[s] && !behind[s]) || (assigned[s] && !open_pairs[{table_cw[s], table_proc[s]}])) begin
        holding[{table_cw[s], table_proc[s]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_back <= holding;
  end

  assign ready_pairs = open_pairs & ~held_back;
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
  // before block j, and for two in one cycle by the lower slice number. Every
  // ready invalidate goes out before the next block's first word, so a block
  // behind one of them already counts in the order.
  logic [SLICES-1:0]              rise;
  logic [SLICES-1:0]              waiting;
  logic [SLICES-1:0]              candidate;
  logic [SLICES-1:0]              freed;
  logic [SLICES-1:0]              oldest;
  logic [SLICES-1:0][SLICES-1:0]  older;
  logic [2:0]                     chosen;
  logic                           any_candidate;

  assign rise = done & ~done_before;
  assign waiting = done_before & owed;
  for (genvar s = 0; s < SLICES; s++) begin : g_freed
    assign freed[s] = ready_pairs[{table_cw[s], table_proc[s]}];
  end

  assign candidate = waiting & (~behind | freed) & ~released & ~in_drain;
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

  // Collection: the column stages, then the east output stage
  logic                beat_last;
  logic [ADDR_W-1:0]   beat_addr;
  logic [63:0]         beat_data;
  logic                word_valid;
  logic                arrived;
  logic                out_in_valid;
  logic                out_in_ready;
  logic [MESSAGE_W-1:0] word_fields;
  logic [MESSAGE_W-1:0] inval_fields;
  logic [MESSAGE_W+ADDR_W+65:0] out_data;

  assign {beat_abandon, beat_last, beat_addr, beat_data} = column_beat;
  assign word_valid = column_valid && !beat_abandon;
  assign arrived = column_valid && column_ready;
  assign chain_end = arrived && beat_last;

  // Invalidates go out between two block messages: every ready one goes
  // ahead of the current block's first word while none of its words has
  // arrived, and that word waits for them.
  assign inval_push = any_ready && (!current_valid || !current_started);
  assign issue = inval_push && out_in_ready;
  assign column_ready = beat_abandon || (out_in_ready && !inval_push);
  assign out_in_valid = word_valid || inval_push;

  // Fields of a block's beats, from its table entry and its slice's written
  // span, which both hold until the slice is given again
  assign word_fields = {table_cw[current_slice], table_proc[current_slice], table_block[current_slice],
                        table_ndi[current_slice], wspan_first[current_slice], wspan_count[current_slice],
                        current_slice};
  assign inval_fields = {lowest, BLOCK_W'(0), 1'b1, ADDR_W'(0), COUNT_W'(0), 3'd0};

  // The two flags lead the word and are cleared in the register when no beat
  // is held, so drain_inval and drain_last come straight from flops.
  top_stage #(.WIDTH(MESSAGE_W + ADDR_W + 66), .FLAGS(2), .OUT_PORT(1)) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_valid(out_in_valid),
    .in_ready(out_in_ready),
    .in_data(inval_push ? {1'b1, 1'b1, inval_fields, ADDR_W'(0), 64'd0}
                        : {1'b0, beat_last, word_fields, beat_addr, beat_data}),
    .out_valid(drain_valid),
    .out_ready(drain_ready),
    .out_data(out_data)
  );

  assign {drain_inval, drain_last, drain_cw, drain_proc, drain_block, drain_ndi, drain_span_first,
          drain_span_count, port_slice, drain_addr, drain_data} = out_data;
  assign port_inval = drain_inval;
  assign port_pair = {drain_cw, drain_proc};
  assign sent = drain_valid && drain_ready;
  assign sent_block_last = sent && drain_last && !drain_inval;

  // Message sequence
  // The next block is named at least a cycle after the current one, so that
  // the current one's select reaches its column first.
  assign pick = any_candidate && !next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_started <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (!current_valid || (chain_end && !next_valid)) begin
        current_valid <= pick;
        current_slice <= chosen;
        current_started <= 1'b0;
      end else if (chain_end) begin
        current_slice <= next_slice;
        current_started <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        current_started <= current_started || (arrived && !beat_abandon);
        if (pick) begin
          next_valid <= 1'b1;
          next_slice <= chosen;
        end
      end
    end
  end

  // Selects to the columns. The next block's column holds its words back
  // while the current block's words still have to pass it: it waits for the
  // current message's end to pass from the west or from its other slice.
  for (genvar s = 0; s < SLICES; s++) begin : g_select
    assign select[s] = selected[s];
    assign select_wait[s] = next_valid && next_slice == s && current_slice[1:0] <= next_slice[1:0];
  end

endmodule
