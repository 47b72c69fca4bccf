// Drain arbiter. Invalidates go first, then done blocks in order of
// completion, one message at a time: the selected slice's words pass a
// stage in the middle of the spine and the east output stage, and the next
// message starts after the last word has left the port.
module top_drain
  import harq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [1:0]                      invalidate,
  input  logic [1:0][PROC_W-1:0]          invalidate_proc,
  output logic [2*16-1:0]                 invalidate_pending,

  input  logic                            head_valid,
  input  logic [2:0]                      head_slice,
  output logic                            head_pop,
  input  logic [SLICES-1:0]               done,
  input  logic [SLICES-1:0]               table_cw,
  input  logic [SLICES-1:0][PROC_W-1:0]   table_proc,
  input  logic [SLICES-1:0][BLOCK_W-1:0]  table_block,
  input  logic [SLICES-1:0]               table_ndi,
  input  logic [SLICES-1:0][ADDR_W-1:0]   wspan_first,
  input  logic [SLICES-1:0][COUNT_W-1:0]  wspan_count,

  input  logic [SLICES-1:0]               slice_valid,
  output logic [SLICES-1:0]               slice_ready,
  input  logic [SLICES-1:0]               slice_last,
  input  logic [SLICES-1:0][ADDR_W-1:0]   slice_addr,
  input  logic [SLICES-1:0][63:0]         slice_data,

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

  typedef enum logic [2:0] {
    IDLE,
    INVALIDATE,
    SELECT,
    STREAM,
    FINISH
  } drain_state_t;

  drain_state_t state;
  logic [4:0]   target;
  logic [4:0]   lowest;
  logic [2:0]   slice;
  logic         pushed;
  logic         sent;
  logic         sent_last;

  // Pending invalidates, one per codeword and process
  always_comb begin
    lowest = '0;
    for (int i = 31; i >= 0; i--) begin
      if (invalidate_pending[i]) begin
        lowest = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if ((invalidate[0] && 5'(i) == {1'b0, invalidate_proc[0]}) || (invalidate[1] && 5'(i) == {1'b1, invalidate_proc[1]})) begin
          invalidate_pending[i] <= 1'b1;
        end else if (state == INVALIDATE && sent && 5'(i) == target) begin
          invalidate_pending[i] <= 1'b0;
        end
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

  // Collection: spine stage, then the east output stage
  logic                collect_valid;
  logic                collect_ready;
  logic [ADDR_W+64:0]  collect;
  logic                streaming;
  logic                out_in_valid;
  logic                out_in_ready;
  logic [ADDR_W+65:0]  out_data;

  assign streaming = state == STREAM;

  for (genvar s = 0; s < SLICES; s++) begin : g_ready
    assign slice_ready[s] = streaming && slice == s && collect_ready;
  end

  top_stage #(.WIDTH(ADDR_W + 65)) u_collect (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(streaming && slice_valid[slice]),
    .in_ready(collect_ready),
    .in_data({slice_last[slice], slice_addr[slice], slice_data[slice]}),
    .out_valid(collect_valid),
    .out_ready(out_in_ready),
    .out_data(collect)
  );

  assign out_in_valid = collect_valid || (state == INVALIDATE && !pushed);

  top_stage #(.WIDTH(ADDR_W + 66)) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(out_in_valid),
    .in_ready(out_in_ready),
    .in_data(collect_valid ? {1'b0, collect} : {1'b1, 1'b1, ADDR_W'(0), 64'd0}),
    .out_valid(drain_valid),
    .out_ready(drain_ready),
    .out_data(out_data)
  );

  logic out_inval;
  logic out_last;

  // The flags read low while no beat is offered, so they are never unknown
  assign {out_inval, out_last, drain_addr, drain_data} = out_data;
  assign drain_inval = drain_valid && out_inval;
  assign drain_last = drain_valid && out_last;
  assign sent = drain_valid && drain_ready;
  assign sent_last = sent && drain_last;

  // Message sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pushed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          pushed <= 1'b0;
          if (|invalidate_pending) begin
            state <= INVALIDATE;
          end else if (head_valid) begin
            state <= SELECT;
          end
        end
        INVALIDATE: begin
          if (out_in_ready && !collect_valid) begin
            pushed <= 1'b1;
          end
          if (sent) begin
            state <= IDLE;
          end
        end
        SELECT: begin
          state <= done[slice] ? STREAM : IDLE;
        end
        STREAM: begin
          if (slice_valid[slice] && collect_ready && slice_last[slice]) begin
            state <= FINISH;
          end else if (!done[slice]) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (sent_last || (!collect_valid && !drain_valid)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign head_pop = (state == SELECT && !done[slice]) || (state == FINISH && (sent_last || (!collect_valid && !drain_valid)));

  // Message fields, held for the whole message
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      target <= lowest;
      slice <= head_slice;
      drain_cw <= lowest[4];
      drain_proc <= lowest[3:0];
      drain_block <= '0;
      drain_ndi <= 1'b1;
      drain_span_first <= '0;
      drain_span_count <= '0;
      if (!(|invalidate_pending)) begin
        drain_cw <= table_cw[head_slice];
        drain_proc <= table_proc[head_slice];
        drain_block <= table_block[head_slice];
        drain_ndi <= table_ndi[head_slice];
      end
    end
    if (state == STREAM) begin
      drain_span_first <= wspan_first_q;
      drain_span_count <= wspan_count_q;
    end
  end

endmodule
