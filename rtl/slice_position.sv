// Position generators, one a row. Each row keeps the rank of its next LLR,
// modulo Ncb - F', with its distance to the wrap (Ncb - F' - 1 - rank), so
// that a step of up to four ranks wraps by a small compare rather than a full
// one. The first stage gives every entry its rank and advances the rows, and
// the second maps ranks to buffer positions by skipping the filler range.
module slice_position (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  scan_en,
  input  logic [3:0][14:0]      nr_minus,
  input  logic [14:0]           fill_start,
  input  logic [14:0]           fill_count,
  input  logic                  row_load,
  input  logic [1:0]            row_pair,
  input  logic [1:0][14:0]      row_rank,
  input  logic [1:0][14:0]      row_distance,
  input  logic                  advance,
  input  logic                  s2_valid,
  input  logic [7:0][3:0]       s2_entry_valid,
  input  logic [7:0][3:0][3:0]  s2_entry_code,
  input  logic [7:0][2:0]       s2_row_count,
  output logic                  s4_valid,
  output logic                  s4_fresh,
  output logic [7:0][3:0]       s4_entry_valid,
  output logic [7:0][3:0][3:0]  s4_entry_code,
  output logic [7:0][3:0][14:0] s4_entry_pos,
  output logic [7:0][14:0]      ranks,
  output logic [7:0][14:0]      distances,
  output logic                  empty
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

  logic [7:0][14:0]      rank;
  logic [7:0][7:0][14:0] step_rank;
  logic [7:0][14:0]      rank_next;
  logic [7:0][14:0]      distance;
  logic [7:0][7:0][14:0] step_distance;
  logic [7:0][14:0]      distance_next;
  logic                  s3_valid;
  logic                  s3_take;
  logic                  s4_take;
  logic                  s3_clk;
  logic                  s4_clk;
  logic                  rank_clk;

  // Ranks r+k modulo Ncb-F', k up to the row's entry count
  // A step of k wraps when the distance is below k, and the rank then lands
  // on k-1-distance, at most 3.
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int k = 0; k < 8; k++) begin
        step_rank[row][k] = rank[row];
        step_distance[row][k] = distance[row];
      end
      for (int k = 1; k <= entries_of(row); k++) begin
        if (distance[row][14:3] == 12'd0 && distance[row][2:0] < 3'(k)) begin
          step_rank[row][k] = 15'(2'(k - 1) - distance[row][1:0]);
          step_distance[row][k] = nr_minus[2'(k - 1) - distance[row][1:0]];
        end else begin
          step_rank[row][k] = rank[row] + 15'(k);
          step_distance[row][k] = distance[row] - 15'(k);
        end
      end
      rank_next[row] = step_rank[row][s2_row_count[row]];
      distance_next[row] = step_distance[row][s2_row_count[row]];
    end
  end

  assign s3_take = advance && s2_valid;

  clock_gate u_rank_gate (
    .clk(clk),
    .enable(s3_take || row_load),
    .test_en(scan_en),
    .gated_clk(rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    for (int row = 0; row < 8; row++) begin
      if (row_load) begin
        if (row_pair == 2'(row / 2)) begin
          rank[row] <= row_rank[row % 2];
          distance[row] <= row_distance[row % 2];
        end
      end else begin
        rank[row] <= rank_next[row];
        distance[row] <= distance_next[row];
      end
    end
  end

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(s3_take),
    .test_en(scan_en),
    .gated_clk(s3_clk)
  );

  assign s4_take = advance && s3_valid;

  clock_gate u_s4_gate (
    .clk(clk),
    .enable(s4_take),
    .test_en(scan_en),
    .gated_clk(s4_clk)
  );

  // Entry stages
  // A row carries only the entries that it can take in a beat. The others
  // read as empty.
  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam int ENTRIES = entries_of(row);

    logic [ENTRIES-1:0]       s3_entry_valid;
    logic [ENTRIES-1:0][3:0]  s3_entry_code;
    logic [ENTRIES-1:0][14:0] s3_entry_rank;
    logic [ENTRIES-1:0][14:0] entry_pos;
    logic [ENTRIES-1:0]       s4_row_valid;
    logic [ENTRIES-1:0][3:0]  s4_row_code;
    logic [ENTRIES-1:0][14:0] s4_row_pos;

    always_ff @(posedge s3_clk) begin
      for (int k = 0; k < ENTRIES; k++) begin
        s3_entry_valid[k] <= s2_entry_valid[row][k];
        s3_entry_code[k] <= s2_entry_code[row][k];
        s3_entry_rank[k] <= step_rank[row][k];
      end
    end

    // Rank to buffer position
    always_comb begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (s3_entry_rank[k] >= fill_start) begin
          entry_pos[k] = s3_entry_rank[k] + fill_count;
        end else begin
          entry_pos[k] = s3_entry_rank[k];
        end
      end
    end

    always_ff @(posedge s4_clk) begin
      s4_row_valid <= s3_entry_valid;
      s4_row_code <= s3_entry_code;
      s4_row_pos <= entry_pos;
    end

    for (genvar k = 0; k < 4; k++) begin : g_entry
      if (k < ENTRIES) begin : g_carried
        assign s4_entry_valid[row][k] = s4_row_valid[k];
        assign s4_entry_code[row][k] = s4_row_code[k];
        assign s4_entry_pos[row][k] = s4_row_pos[k];
      end else begin : g_empty
        assign s4_entry_valid[row][k] = 1'b0;
        assign s4_entry_code[row][k] = 4'd0;
        assign s4_entry_pos[row][k] = 15'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_fresh <= 1'b0;
    end else begin
      s4_fresh <= s4_take;
      if (advance) begin
        s3_valid <= s2_valid;
        s4_valid <= s3_valid;
      end
    end
  end

  assign ranks = rank;
  assign distances = distance;
  assign empty = !s3_valid && !s4_valid;

endmodule
