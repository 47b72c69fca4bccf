// Compression and row steering. The first stage compresses the eight lanes
// and numbers the masked ones in order. The second sends LLR n of the block
// to row n mod Qm, where rows 0 and 1 can take four entries a beat (Qm 2),
// rows 2 to 5 two and rows 6 and 7 one.
module slice_steer (
  input  logic                 clk,
  input  logic                 flush,
  input  logic                 scan_en,
  input  logic [48:0]          thresh,
  input  logic [20:0]          e,
  input  logic [3:0]           qm,
  input  logic                 begin_block,
  input  logic                 active,
  input  logic                 head_valid,
  input  logic [63:0]          head_llr,
  input  logic [7:0]           head_mask,
  input  logic                 head_close,
  output logic                 head_pop,
  input  logic                 advance,
  output logic                 s2_valid,
  output logic [7:0][3:0]      s2_entry_valid,
  output logic [7:0][3:0][3:0] s2_entry_code,
  output logic [7:0][2:0]      s2_row_count,
  output logic                 ended,
  output logic                 close_seen,
  output logic                 empty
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

  logic            s1_valid;
  logic [7:0][3:0] s1_code;
  logic [7:0]      s1_mask;
  logic [7:0][2:0] s1_index;
  logic [3:0]      s1_count;
  logic            s1_close;
  logic [7:0][3:0] codes;
  logic [7:0][2:0] lane_index;
  logic [3:0]      lane_count;
  logic            s1_load;
  logic            s1_clk;
  logic            s2_clk;
  logic [2:0]      phase;
  logic [20:0]     remaining;
  logic [3:0]      take;
  logic            final_beat;
  logic [4:0]      phase_sum;
  logic [2:0]      phase_next;
  logic [7:0][3:0][3:0] entry_code;
  logic [7:0][2:0]      row_count;
  logic                 s2_take;

  // Compressors
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    slice_compressor u_compressor (
      .llr(head_llr[8*lane +: 8]),
      .thresh(thresh),
      .code(codes[lane])
    );
  end

  // Order of the masked lanes
  always_comb begin
    lane_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_index[lane] = lane_count[2:0];
      lane_count = lane_count + {3'd0, head_mask[lane]};
    end
  end

  // Beats after the block's end are dropped
  assign s1_load = advance && head_valid && active && !ended;
  assign head_pop = head_valid && (ended || (advance && active));

  clock_gate u_s1_gate (
    .clk(clk),
    .enable(s1_load),
    .test_en(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_code <= codes;
    s1_mask <= head_mask;
    s1_count <= lane_count;
    s1_close <= head_close;
  end

  // Lane order, stored as wide as each lane needs
  // Lane n can only be entry 0 to n, so lane 0 is always first and lane 1
  // follows lane 0's mask bit.
  for (genvar lane = 0; lane < 8; lane++) begin : g_index
    if (lane == 0) begin : g_first
      assign s1_index[lane] = 3'd0;
    end else if (lane == 1) begin : g_second
      assign s1_index[lane] = {2'b00, s1_mask[0]};
    end else begin : g_held
      localparam int INDEX_W = (lane < 4) ? 2 : 3;

      logic [INDEX_W-1:0] held;

      always_ff @(posedge s1_clk) begin
        held <= INDEX_W'(lane_index[lane]);
      end

      assign s1_index[lane] = 3'(held);
    end
  end

  // Lanes that still belong to the block
  always_comb begin
    if (remaining[20:4] == 17'd0 && remaining[3:0] < s1_count) begin
      take = remaining[3:0];
    end else begin
      take = s1_count;
    end
    final_beat = s1_close || (remaining[20:4] == 17'd0 && remaining[3:0] <= s1_count);
  end

  // Row steering
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      row_count[row] = 3'd0;
      for (int k = 0; k < 4; k++) begin
        entry_code[row][k] = 4'd0;
      end
    end
    for (int row = 0; row < 8; row++) begin
      logic [3:0] offset;
      logic [5:0] column;
      offset = 4'(row) - {1'b0, phase};
      if (offset[3]) begin
        offset = offset + qm;
      end
      for (int k = 0; k < entries_of(row); k++) begin
        column = {2'b00, offset} + 6'(k) * {2'b00, qm};
        if (4'(row) < qm && column < {2'b00, take}) begin
          row_count[row] = row_count[row] + 3'd1;
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (s1_mask[lane] && {3'd0, s1_index[lane]} == column) begin
            entry_code[row][k] = entry_code[row][k] | s1_code[lane];
          end
        end
      end
    end
  end

  // Phase of the next beat, (phase + take) mod Qm
  always_comb begin
    phase_sum = {2'b00, phase} + {1'b0, take};
    case (qm)
      4'd2: phase_next = {2'b00, phase_sum[0]};
      4'd4: phase_next = {1'b0, phase_sum[1:0]};
      4'd6: begin
        if (phase_sum >= 5'd12) begin
          phase_next = 3'(phase_sum - 5'd12);
        end else if (phase_sum >= 5'd6) begin
          phase_next = 3'(phase_sum - 5'd6);
        end else begin
          phase_next = phase_sum[2:0];
        end
      end
      default: phase_next = phase_sum[2:0];
    endcase
  end

  assign s2_take = advance && s1_valid && !ended;

  clock_gate u_s2_gate (
    .clk(clk),
    .enable(s2_take),
    .test_en(scan_en),
    .gated_clk(s2_clk)
  );

  // Second stage, sized by row
  // The valid entries of a row are always its first ones, so only their count
  // is stored.
  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam int ENTRIES = entries_of(row);
    localparam int COUNT_W = $clog2(ENTRIES + 1);

    logic [COUNT_W-1:0]      s2_count;
    logic [ENTRIES-1:0][3:0] s2_code;

    always_ff @(posedge s2_clk) begin
      s2_count <= COUNT_W'(row_count[row]);
      for (int k = 0; k < ENTRIES; k++) begin
        s2_code[k] <= entry_code[row][k];
      end
    end

    assign s2_row_count[row] = 3'(s2_count);

    for (genvar k = 0; k < 4; k++) begin : g_entry
      if (k < ENTRIES) begin : g_carried
        assign s2_entry_valid[row][k] = (s2_count > COUNT_W'(k));
        assign s2_entry_code[row][k] = s2_code[k];
      end else begin : g_empty
        assign s2_entry_valid[row][k] = 1'b0;
        assign s2_entry_code[row][k] = 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      phase <= 3'd0;
      remaining <= 21'd0;
      ended <= 1'b0;
      close_seen <= 1'b0;
    end else begin
      close_seen <= 1'b0;
      if (begin_block) begin
        phase <= 3'd0;
        remaining <= e;
        ended <= 1'b0;
      end
      if (advance) begin
        s1_valid <= s1_load;
        s2_valid <= s1_valid && !ended;
        if (s1_valid && !ended) begin
          phase <= phase_next;
          remaining <= remaining - {17'd0, take};
          if (final_beat) begin
            ended <= 1'b1;
            close_seen <= s1_close;
          end
        end
      end
    end
  end

  assign empty = !s1_valid && !s2_valid;

endmodule
