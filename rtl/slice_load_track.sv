// Words that the LLRs of the block have reached, or can reach before a direct
// load write decided now has landed. Each row keeps its start word and a
// frontier word mapped from its rank register plus 16 ranks, which is more than
// a row advances between the decision and the write. A word is touched when it
// lies in an active row's circular range from start word to frontier word, and
// every word is touched once a row has come round to its start word again.
module slice_load_track (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  scan_en,
  input  logic                  setting_up,
  input  logic                  tracking,
  input  logic [3:0]            qm,
  input  logic [14:0]           fill_start,
  input  logic [14:0]           fill_count,
  input  logic                  row_load,
  input  logic [1:0]            row_pair,
  input  logic [1:0][14:0]      row_rank,
  input  logic [7:0][14:0]      ranks,
  input  logic [7:0][14:0]      distances,
  input  logic [10:0]           word,
  output logic                  touched,
  output logic [7:0][10:0]      start_words
);

  logic [7:0]       loading;
  logic [7:0]       near_end;
  logic [7:0]       active;
  logic [7:0]       wrapped;
  logic [7:0]       lap;
  logic [7:0]       hit;
  logic [1:0][10:0] pair_word;
  logic [7:0][10:0] mapped;
  logic [7:0][10:0] start_word;
  logic [7:0][10:0] front_word;
  logic [14:0]      ahead_start;
  logic [14:0]      ahead_count;
  logic             ahead_clk;
  logic             start_clk;
  logic             front_clk;

  // Filler range as the frontier sees it: a rank r maps 16 ranks ahead to
  // r + ahead_count when r >= ahead_start, and to r + 16 below. These copies
  // also keep the position stage's load on the originals as it was.
  clock_gate u_ahead_gate (
    .clk(clk),
    .enable(setting_up),
    .test_en(scan_en),
    .gated_clk(ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_start <= (fill_start >= 15'd16) ? fill_start - 15'd16 : 15'd0;
    ahead_count <= fill_count + 15'd16;
  end

  // Start words of the row pair that the set-up loads
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [14:0] position;
      position = (row_rank[k] >= fill_start) ? row_rank[k] + fill_count : row_rank[k];
      pair_word[k] = position[14:4];
    end
  end

  // Frontier words. One within 16 ranks of the wrap covers ranks 0 to 15 past it,
  // whose positions lie below 16 + F'.
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      logic [14:0] with_fill;
      logic [10:0] without_fill;
      loading[row] = row_load && (row_pair == 2'(row / 2));
      near_end[row] = (distances[row][14:4] == 11'd0);
      with_fill = ranks[row] + ahead_count;
      without_fill = ranks[row][14:4] + 11'd1;
      if (loading[row]) begin
        mapped[row] = pair_word[row % 2];
      end else if (near_end[row]) begin
        mapped[row] = ahead_count[14:4];
      end else if (ranks[row] >= ahead_start) begin
        mapped[row] = with_fill[14:4];
      end else begin
        mapped[row] = without_fill;
      end
      active[row] = (4'(row) < qm);
    end
  end

  clock_gate u_start_gate (
    .clk(clk),
    .enable(row_load),
    .test_en(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    for (int row = 0; row < 8; row++) begin
      if (loading[row]) begin
        start_word[row] <= mapped[row];
      end
    end
  end

  clock_gate u_front_gate (
    .clk(clk),
    .enable(setting_up || tracking),
    .test_en(scan_en),
    .gated_clk(front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_word <= mapped;
  end

  // Passing the buffer end, then coming round to the start word
  always_ff @(posedge clk) begin
    if (flush) begin
      wrapped <= 8'd0;
      lap <= 8'd0;
    end else begin
      for (int row = 0; row < 8; row++) begin
        if (loading[row]) begin
          wrapped[row] <= 1'b0;
          lap[row] <= 1'b0;
        end else if (setting_up || tracking) begin
          if (near_end[row]) begin
            wrapped[row] <= 1'b1;
          end
          if (wrapped[row] && ({1'b0, front_word[row]} + 12'd1 >= {1'b0, start_word[row]})) begin
            lap[row] <= 1'b1;
          end
        end
      end
    end
  end

  // Range test of the queried word
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      logic after_start;
      logic before_front;
      logic in_range;
      after_start = (word >= start_word[row]);
      before_front = (word <= front_word[row]);
      in_range = wrapped[row] ? (after_start || before_front) : (after_start && before_front);
      hit[row] = active[row] && (lap[row] || in_range);
    end
  end

  assign touched = tracking && (|hit);
  assign start_words = start_word;

endmodule
