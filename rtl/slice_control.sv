// Slice life cycle: clear, free, set-up, combine and done. A block is done
// once the combiner is idle and the span unit, which works while the last
// words are combined, has finished. The banks are written with zero at word
// 0 while the core reset is held, and the clear of all 256 rows runs after
// the reset ends. A done block clears only the rows of its soft-bit span. A
// forced release flushes every pipeline and clears all rows, but waits for a
// drain message whose first word has left the slice to end with drain_last.
module slice_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       blk_valid,
  input  logic       blk_release,
  input  logic       setup_done,
  input  logic       combine_ending,
  input  logic       combine_idle,
  input  logic       span_done,
  input  logic       read_last_seen,
  input  logic       drain_last_seen,
  input  logic       drain_open,
  input  logic       close_seen,
  input  logic [7:0] span_row_first,
  input  logic [7:0] span_row_last,
  input  logic       span_wraps,
  output logic       rst,
  output logic       rst_next,
  output logic       flush,
  output logic       drain_stop,
  output logic       start,
  output logic       clear_active,
  output logic [7:0] clear_addr,
  output logic       in_setup,
  output logic       in_busy,
  output logic       finishing,
  output logic       in_done,
  output logic       readable,
  output logic       st_free,
  output logic       st_done,
  output logic       st_busy,
  output logic       st_err
);

  typedef enum logic [2:0] {
    CLEAR  = 3'd0,
    FREE   = 3'd1,
    SETUP  = 3'd2,
    BUSY   = 3'd3,
    DONE   = 3'd4
  } state_t;

  logic       reset_stage1;
  logic       reset_stage2;
  logic       release_q;
  logic       release_pending;
  logic       release_now;
  state_t     state;
  state_t     state_next;
  logic [8:0] clear_count;
  logic [7:0] clear_limit;
  logic       clear_end;
  logic       read_done;
  logic       drain_done;
  logic       ending;

  // Local reset, two registers deep
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign rst = !reset_stage2;
  assign rst_next = !reset_stage1;

  // Forced release
  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= 1'b0;
      release_pending <= 1'b0;
    end else if (release_now) begin
      release_q <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      release_q <= blk_release;
      if (release_q && drain_open) begin
        release_pending <= 1'b1;
      end
    end
  end

  // A message that is not open is dropped, and no word may leave in that cycle
  assign drain_stop = release_q && !drain_open;
  assign release_now = drain_stop || (release_pending && drain_last_seen);
  assign flush = rst || release_now;

  // Clear counter
  // The address and the count are held at 0 through the reset, and the clear
  // then writes every row once in 256 cycles, however long the reset was. A
  // done block's rows are those of its soft-bit span, which holds every word
  // that the block wrote or loaded; a span that wraps clears them all.
  assign clear_active = rst || (state == CLEAR);
  assign clear_end = clear_count[8] || (clear_count[7:0] == clear_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr <= 8'd0;
    end else if (state == DONE && state_next == CLEAR && !release_now && !span_wraps) begin
      clear_addr <= span_row_first;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 8'd1;
    end
    if (rst || release_now) begin
      clear_limit <= 8'd255;
    end else if (state == DONE && state_next == CLEAR) begin
      clear_limit <= span_wraps ? 8'd255 : span_row_last - span_row_first;
    end
    if (rst) begin
      clear_count <= 9'd0;
    end else if (release_now || (!rst && state != CLEAR)) begin
      clear_count <= 9'd0;
    end else if (clear_active && !clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // Done is reported three cycles ahead of the state, once the last words are
  // in the last two stages of the bank pipeline. The slice answers reads from
  // the second cycle after st_done rises, and the top's descriptor and request
  // path bring the first read five cycles after it.
  assign ending = (state_next == BUSY) && combine_ending && span_done;

  // State sequence
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (clear_end) begin
          state_next = FREE;
        end
      end
      FREE: begin
        if (blk_valid) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        if (setup_done) begin
          state_next = BUSY;
        end
      end
      BUSY: begin
        if (combine_idle && span_done) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if ((read_done || read_last_seen) && (drain_done || drain_last_seen)) begin
          state_next = CLEAR;
        end
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
    if (rst) begin
      state_next = (clear_end && (state == CLEAR || state == FREE)) ? FREE : CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      state <= CLEAR;
    end else begin
      state <= state_next;
    end
    if (flush) begin
      read_done <= 1'b0;
      drain_done <= 1'b0;
      st_free <= !release_now && (state_next == FREE);
      st_done <= 1'b0;
      st_busy <= 1'b0;
      st_err <= 1'b0;
    end else begin
      st_free <= (state_next == FREE);
      st_done <= (state_next == DONE) || ending;
      st_busy <= (state_next == SETUP) || ((state_next == BUSY) && !ending);
      if (state_next == CLEAR) begin
        read_done <= 1'b0;
        drain_done <= 1'b0;
        st_err <= 1'b0;
      end else begin
        if (state == DONE && read_last_seen) begin
          read_done <= 1'b1;
        end
        if (state == DONE && drain_last_seen) begin
          drain_done <= 1'b1;
        end
        if (close_seen) begin
          st_err <= 1'b1;
        end
      end
    end
  end

  assign start = (state == FREE) && blk_valid && !flush && !release_q;
  assign in_setup = (state == SETUP);
  assign in_busy = (state == BUSY);
  assign finishing = in_busy && (state_next == DONE);
  assign in_done = (state == DONE);
  assign readable = in_done && !release_pending;

endmodule
