// Span tracking. We follow the highest row, its count and the loaded words,
// and once the last LLR has passed the position stage and the load has ended
// a short sequence turns them into the written span and the soft-bit span,
// each the complement of the longest circular run of words outside its set.
// The sequence runs while the combiner writes the block's last words. The
// rows' ranges come from the start words and current ranks that the load
// tracker and the position stage keep. A block closed early leaves a gap
// after each row, so for it we try the run after every row's last word
// against every row's range, one row a cycle.
module slice_span (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  begin_block,
  input  logic [14:0]           first_pos,
  input  logic [10:0]           nwords,
  input  logic [14:0]           nr,
  input  logic [20:0]           e,
  input  logic [20:0]           quotient,
  input  logic [10:0]           filler_word_lo,
  input  logic [10:0]           filler_words,
  input  logic [14:0]           fill_start,
  input  logic [14:0]           fill_count,
  input  logic [7:0][14:0]      ranks,
  input  logic [7:0][10:0]      start_words,
  input  logic                  beat_fresh,
  input  logic [7:0][3:0]       entry_valid,
  input  logic                  load_word,
  input  logic [10:0]           load_addr,
  input  logic                  finish,
  output logic                  finished,
  output logic [10:0]           wspan_first,
  output logic [11:0]           wspan_count,
  output logic [10:0]           span_first,
  output logic [11:0]           span_count
);

  typedef enum logic [3:0] {
    WAIT     = 4'd0,
    EXTENT   = 4'd1,
    GAPS     = 4'd2,
    WRITTEN  = 4'd3,
    LOADED   = 4'd4,
    DISTANCE = 4'd5,
    COVER    = 4'd6,
    CHOOSE   = 4'd7,
    HOLD     = 4'd8,
    FETCH    = 4'd9,
    PLACE    = 4'd10,
    NEXT     = 4'd11,
    PAIR     = 4'd12,
    SETTLE   = 4'd13,
    PICK     = 4'd14
  } step_t;

  typedef enum logic [1:0] {
    EMPTY     = 2'd0,
    CANDIDATE = 2'd1,
    ROW       = 2'd2
  } probe_t;

  logic        seen;
  logic [2:0]  last_row;
  logic [14:0] last_pos;
  logic [19:0] last_count;
  logic        loaded;
  logic        load_seen;
  logic [10:0] load_word_addr;
  logic [10:0] load_first;
  logic [10:0] load_last;
  logic        beat_any;
  logic [2:0]  beat_row;
  logic [2:0]  beat_count;
  step_t       step;
  logic [2:0]  rows_left;
  logic        covered;
  logic [11:0] word_gap;
  logic [11:0] filler_gap;
  logic [11:0] load_gap;
  logic [11:0] outside_count;
  logic [10:0] outside_first;
  logic        filler_outside;
  logic [11:0] written_count;
  logic [11:0] loaded_count;
  logic [10:0] loaded_first;
  logic [11:0] ahead;
  logic [11:0] behind;
  logic [12:0] merged;
  logic [10:0] merged_first;
  logic        merge;
  logic [11:0] gap_count;
  logic [10:0] gap_first;
  logic        complete;
  logic        lapped;
  logic [2:0]  probe;
  probe_t      converting;
  probe_t      testing;
  logic [14:0] row_rank;
  logic [10:0] row_start;
  logic [14:0] end_rank;
  logic [14:0] fill_ahead;
  logic [15:0] end_sum;
  logic        wrapped;
  logic        in_row;
  logic [11:0] reach;
  logic [11:0] run;

  function automatic logic [10:0] wrap(input logic [11:0] word, input logic [10:0] size);
    if (word >= {1'b0, size}) begin
      return 11'(word - {1'b0, size});
    end
    return word[10:0];
  endfunction

  function automatic logic [11:0] circular(input logic [10:0] to, input logic [10:0] from, input logic [10:0] size);
    logic [11:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (difference[11]) begin
      difference = difference + {1'b0, size};
    end
    return difference;
  endfunction

  // Highest row of the beat and its entry count
  always_comb begin
    beat_any = 1'b0;
    beat_row = 3'd0;
    beat_count = 3'd0;
    for (int row = 0; row < 8; row++) begin
      if (entry_valid[row][0]) begin
        beat_any = 1'b1;
        beat_row = 3'(row);
        beat_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
          if (entry_valid[row][k]) begin
            beat_count = beat_count + 3'd1;
          end
        end
      end
    end
  end

  // Load words are taken a cycle late, well before the finish sequence
  always_ff @(posedge clk) begin
    load_seen <= load_word && !flush;
    load_word_addr <= load_addr;
  end

  always_ff @(posedge clk) begin
    if (flush || begin_block) begin
      seen <= 1'b0;
      last_row <= 3'd0;
      last_count <= 20'd0;
      loaded <= 1'b0;
    end else begin
      if (beat_fresh && beat_any && (!seen || beat_row >= last_row)) begin
        seen <= 1'b1;
        last_row <= beat_row;
        if (seen && beat_row == last_row) begin
          last_count <= last_count + {17'd0, beat_count};
        end else begin
          last_count <= {17'd0, beat_count};
        end
      end
      if (load_seen) begin
        loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_seen) begin
      if (!loaded) begin
        load_first <= load_word_addr;
      end
      load_last <= load_word_addr;
    end
  end

  // Every row ran to its end when the highest one did. Rows differ by at most
  // one entry, so once the highest row has walked Ncb - F' ranks every row
  // has, and otherwise no row has walked more than that.
  assign complete = {1'b0, last_count} == quotient;
  assign lapped = last_count >= {5'd0, nr};

  // Row ranges
  // A row holds the ranks from its start rank up to its current rank, which
  // is 0 when it stopped at the buffer end. Its words run from its start
  // word up to the word after its last position, and wrap past the buffer
  // end when its last rank lies below its start rank. A rank is taken into
  // last_pos first and mapped in the next cycle, where end_sum is the last
  // position plus 16.
  assign row_rank = ranks[(step == FETCH || step == NEXT) ? rows_left : probe];
  assign row_start = start_words[probe - 3'd1];
  assign end_rank = (last_pos == 15'd0) ? nr : last_pos;
  assign fill_ahead = fill_count + 15'd15;
  assign end_sum = {1'b0, end_rank} + ((end_rank > fill_start) ? {1'b0, fill_ahead} : 16'd15);

  // Every row holds the highest row's count or one more, so its last rank
  // lies below its start rank when its current rank is below that count, and
  // at the count only when the row started at rank Ncb - F' - 1 rather than
  // at 0, which the start word tells apart.
  assign wrapped = (last_pos != 15'd0) && ({last_pos, 1'b0} < {last_count[14:0], row_start != 11'd0});

  // Runs of a block closed early
  // The run from word gap_first ends at the start word of a row ahead, or is
  // empty where a row holds that word. gap_count keeps the nearest such end,
  // counted past W where it lies behind the first word. The row under test
  // has its start word in filler_gap, its end word in word_gap and its wrap
  // in covered, registers that the other steps use for other figures. The
  // filler words, which a row can cross, are weighed against the longest run
  // in the written step.
  always_comb begin
    if (covered) begin
      in_row = gap_first >= filler_gap[10:0] || {1'b0, gap_first} < word_gap;
    end else begin
      in_row = gap_first >= filler_gap[10:0] && {1'b0, gap_first} < word_gap;
    end
    if (in_row) begin
      reach = {1'b0, gap_first};
    end else if (gap_first >= filler_gap[10:0]) begin
      reach = {1'b0, filler_gap[10:0]} + {1'b0, nwords};
    end else begin
      reach = {1'b0, filler_gap[10:0]};
    end
  end

  assign run = gap_count - {1'b0, gap_first};

  assign finished = (step == HOLD);

  // What the mapping and the test stages hold
  always_ff @(posedge clk) begin
    if (flush) begin
      converting <= EMPTY;
      testing <= EMPTY;
    end else begin
      case (step)
        NEXT: converting <= CANDIDATE;
        PAIR: converting <= ROW;
        default: converting <= EMPTY;
      endcase
      testing <= converting;
    end
  end

  // Finish sequence
  always_ff @(posedge clk) begin
    if (flush) begin
      step <= WAIT;
    end else begin
      case (step)
        WAIT: begin
          if (finish && complete) begin
            step <= FETCH;
          end else if (finish && (!seen || lapped)) begin
            step <= WRITTEN;
          end else if (finish) begin
            step <= NEXT;
          end
        end
        FETCH: step <= PLACE;
        PLACE: step <= EXTENT;
        EXTENT: step <= GAPS;
        GAPS: step <= WRITTEN;
        NEXT: step <= PAIR;
        PAIR: begin
          if (probe == last_row) begin
            step <= SETTLE;
          end
        end
        SETTLE: begin
          if (converting == EMPTY && rows_left == 3'd0) begin
            step <= PICK;
          end else if (converting == EMPTY) begin
            step <= NEXT;
          end
        end
        PICK: step <= WRITTEN;
        WRITTEN: step <= LOADED;
        LOADED: step <= DISTANCE;
        DISTANCE: step <= COVER;
        COVER: step <= CHOOSE;
        CHOOSE: step <= HOLD;
        HOLD: begin
          if (begin_block) begin
            step <= WAIT;
          end
        end
        default: step <= WAIT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (step)
      WAIT: begin
        rows_left <= last_row;
        load_gap <= circular(load_last, load_first, nwords);
        // A lapped block leaves only the filler words out, and the first
        // candidate finds no run before it
        outside_count <= 12'd0;
        outside_first <= 11'd0;
        filler_outside <= (filler_words != 11'd0);
        gap_count <= 12'd0;
        gap_first <= 11'd0;
      end
      FETCH: begin
        last_pos <= row_rank;
      end
      PLACE: begin
        // Last position of the highest row
        last_pos <= 15'({end_sum[15:4] - 12'd1, end_sum[3:0]});
      end
      EXTENT: begin
        word_gap <= circular(last_pos[14:4], first_pos[14:4], nwords);
        filler_gap <= circular(filler_word_lo, first_pos[14:4], nwords);
        // The rows of a complete block lie end to end, E ranks in all
        covered <= (e >= {6'd0, nr});
      end
      GAPS: begin
        // Unwritten run after the last word, and the filler words inside
        if (covered || (word_gap == 12'd0 && last_pos < first_pos)) begin
          outside_count <= 12'd0;
          filler_outside <= (filler_words != 11'd0);
        end else begin
          outside_count <= {1'b0, nwords} - word_gap - 12'd1;
          filler_outside <= (filler_words != 11'd0) && (filler_gap <= word_gap);
        end
        outside_first <= wrap({1'b0, last_pos[14:4]} + 12'd1, nwords);
      end
      NEXT, PICK: begin
        // Longest run so far, the lower first word on a tie
        if (run > outside_count || (run == outside_count && gap_first < outside_first)) begin
          outside_count <= run;
          outside_first <= gap_first;
        end
        gap_count <= 12'hfff;
        last_pos <= row_rank;
        probe <= 3'd0;
      end
      PAIR, SETTLE: begin
        if (step == PAIR) begin
          last_pos <= row_rank;
          probe <= probe + 3'd1;
        end
        word_gap <= end_sum[15:4];
        filler_gap <= {1'b0, row_start};
        covered <= wrapped;
        // The candidate's end word is the first word of its run
        if (testing == CANDIDATE) begin
          gap_first <= (word_gap == {1'b0, nwords}) ? 11'd0 : word_gap[10:0];
        end else if (testing == ROW && reach < gap_count) begin
          gap_count <= reach;
        end
        if (step == SETTLE && converting == EMPTY) begin
          rows_left <= rows_left - 3'd1;
        end
      end
      WRITTEN: begin
        if (!seen) begin
          wspan_first <= 11'd0;
          written_count <= 12'd0;
        end else if (filler_outside && ({1'b0, filler_words} > outside_count
                     || ({1'b0, filler_words} == outside_count && filler_word_lo < outside_first))) begin
          wspan_first <= wrap({1'b0, filler_word_lo} + {1'b0, filler_words}, nwords);
          written_count <= {1'b0, nwords} - {1'b0, filler_words};
        end else if (outside_count == 12'd0) begin
          wspan_first <= 11'd0;
          written_count <= {1'b0, nwords};
        end else begin
          wspan_first <= wrap({1'b0, outside_first} + outside_count, nwords);
          written_count <= {1'b0, nwords} - outside_count;
        end
      end
      LOADED: begin
        wspan_count <= written_count;
        if (!loaded) begin
          loaded_first <= 11'd0;
          loaded_count <= 12'd0;
        end else if (load_gap + 12'd1 == {1'b0, nwords}) begin
          loaded_first <= 11'd0;
          loaded_count <= {1'b0, nwords};
        end else begin
          loaded_first <= load_first;
          loaded_count <= load_gap + 12'd1;
        end
      end
      DISTANCE: begin
        ahead <= circular(loaded_first, wspan_first, nwords);
        behind <= circular(wspan_first, loaded_first, nwords);
      end
      COVER: begin
        // One merged range, or the longer of the two runs between them
        merge <= 1'b1;
        if (ahead <= written_count) begin
          merged_first <= wspan_first;
          merged <= ({1'b0, ahead} + {1'b0, loaded_count} > {1'b0, written_count}) ? {1'b0, ahead} + {1'b0, loaded_count} : {1'b0, written_count};
        end else if (behind <= loaded_count) begin
          merged_first <= loaded_first;
          merged <= ({1'b0, behind} + {1'b0, written_count} > {1'b0, loaded_count}) ? {1'b0, behind} + {1'b0, written_count} : {1'b0, loaded_count};
        end else begin
          merge <= 1'b0;
          if (ahead - written_count > behind - loaded_count
              || (ahead - written_count == behind - loaded_count
                  && wrap({1'b0, wspan_first} + written_count, nwords) < wrap({1'b0, loaded_first} + loaded_count, nwords))) begin
            gap_first <= wrap({1'b0, wspan_first} + written_count, nwords);
            gap_count <= ahead - written_count;
          end else begin
            gap_first <= wrap({1'b0, loaded_first} + loaded_count, nwords);
            gap_count <= behind - loaded_count;
          end
        end
      end
      CHOOSE: begin
        if (loaded_count == 12'd0) begin
          span_first <= wspan_first;
          span_count <= written_count;
        end else if (written_count == 12'd0) begin
          span_first <= loaded_first;
          span_count <= loaded_count;
        end else if (merge && merged >= {2'd0, nwords}) begin
          span_first <= 11'd0;
          span_count <= {1'b0, nwords};
        end else if (merge) begin
          span_first <= merged_first;
          span_count <= merged[11:0];
        end else begin
          span_first <= wrap({1'b0, gap_first} + gap_count, nwords);
          span_count <= {1'b0, nwords} - gap_count;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
