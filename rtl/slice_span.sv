// Span tracking. We follow the last position written by the highest row and
// the first and last loaded words, and once the block is combined a short
// sequence turns them into the written span and the soft-bit span. Each span
// is the complement of the longest circular run of words outside its set.
module slice_span (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  begin_block,
  input  logic [14:0]           first_pos,
  input  logic [10:0]           nwords,
  input  logic [14:0]           nr,
  input  logic [20:0]           quotient,
  input  logic [10:0]           filler_word_lo,
  input  logic [10:0]           filler_words,
  input  logic                  beat_fresh,
  input  logic [7:0][3:0]       entry_valid,
  input  logic [7:0][3:0][14:0] entry_pos,
  input  logic                  load_word,
  input  logic [10:0]           load_addr,
  input  logic                  finish,
  output logic                  finish_done,
  output logic [10:0]           wspan_first,
  output logic [11:0]           wspan_count,
  output logic [10:0]           span_first,
  output logic [11:0]           span_count
);

  typedef enum logic [3:0] {
    WAIT     = 4'd0,
    MULTIPLY = 4'd1,
    EXTENT   = 4'd2,
    GAPS     = 4'd3,
    WRITTEN  = 4'd4,
    LOADED   = 4'd5,
    DISTANCE = 4'd6,
    COVER    = 4'd7,
    CHOOSE   = 4'd8,
    HOLD     = 4'd9
  } step_t;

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
  logic [14:0] beat_pos;
  step_t       step;
  logic [2:0]  multiply_left;
  logic [22:0] extent;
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

  // Highest row of the beat and its last entry
  always_comb begin
    beat_any = 1'b0;
    beat_row = 3'd0;
    beat_count = 3'd0;
    beat_pos = 15'd0;
    for (int row = 0; row < 8; row++) begin
      if (entry_valid[row][0]) begin
        beat_any = 1'b1;
        beat_row = 3'(row);
        beat_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
          if (entry_valid[row][k]) begin
            beat_count = beat_count + 3'd1;
            beat_pos = entry_pos[row][k];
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
    if (beat_fresh && beat_any && (!seen || beat_row >= last_row)) begin
      last_pos <= beat_pos;
    end
    if (load_seen) begin
      if (!loaded) begin
        load_first <= load_word_addr;
      end
      load_last <= load_word_addr;
    end
  end

  // Finish sequence
  always_ff @(posedge clk) begin
    if (flush) begin
      step <= WAIT;
      finish_done <= 1'b0;
    end else begin
      finish_done <= 1'b0;
      case (step)
        WAIT: begin
          if (finish) begin
            step <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (multiply_left == 3'd0) begin
            step <= EXTENT;
          end
        end
        EXTENT: step <= GAPS;
        GAPS: step <= WRITTEN;
        WRITTEN: step <= LOADED;
        LOADED: step <= DISTANCE;
        DISTANCE: step <= COVER;
        COVER: step <= CHOOSE;
        CHOOSE: begin
          step <= HOLD;
          finish_done <= 1'b1;
        end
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
        // The extent starts from the highest row's own count, so that the
        // cover test after the multiply is a single compare
        extent <= {3'd0, last_count};
        multiply_left <= last_row;
      end
      MULTIPLY: begin
        if (multiply_left != 3'd0) begin
          extent <= extent + {2'd0, quotient};
          multiply_left <= multiply_left - 3'd1;
        end
      end
      EXTENT: begin
        word_gap <= circular(last_pos[14:4], first_pos[14:4], nwords);
        filler_gap <= circular(filler_word_lo, first_pos[14:4], nwords);
        load_gap <= circular(load_last, load_first, nwords);
        covered <= (extent >= {8'd0, nr});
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
