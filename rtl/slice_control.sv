// Slice life cycle: clear, free, set-up, combine, span finish and done.
// The core reset arrives synchronous to clk and is registered twice here, so
// every control register sees it two cycles after rst_n falls. A forced
// release flushes every pipeline the same way and restarts the clear.
module slice_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       blk_valid,
  input  logic       blk_release,
  input  logic       setup_done,
  input  logic       combine_idle,
  input  logic       finish_done,
  input  logic       read_last_seen,
  input  logic       drain_last_seen,
  input  logic       close_seen,
  output logic       rst,
  output logic       flush,
  output logic       start,
  output logic       clear_active,
  output logic [7:0] clear_addr,
  output logic       in_setup,
  output logic       in_busy,
  output logic       in_finish,
  output logic       in_done,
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
    FINISH = 3'd4,
    DONE   = 3'd5
  } state_t;

  logic   reset_stage1;
  logic   reset_stage2;
  logic   release_q;
  state_t state;
  state_t state_next;
  logic   read_done;
  logic   drain_done;
  logic   release_now;

  // Local reset, two registers deep
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign rst = !reset_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= 1'b0;
    end else begin
      release_q <= blk_release;
    end
  end

  assign flush = rst || release_q;
  assign release_now = release_q;

  // State sequence
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (clear_addr == 8'd255) begin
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
        if (combine_idle) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (finish_done) begin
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
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      state <= CLEAR;
      clear_addr <= 8'd0;
      read_done <= 1'b0;
      drain_done <= 1'b0;
      st_free <= 1'b0;
      st_done <= 1'b0;
      st_busy <= 1'b0;
      st_err <= 1'b0;
    end else begin
      state <= state_next;
      st_free <= (state_next == FREE);
      st_done <= (state_next == DONE);
      st_busy <= (state_next == SETUP) || (state_next == BUSY) || (state_next == FINISH);
      if (state == CLEAR) begin
        clear_addr <= clear_addr + 8'd1;
      end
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

  assign start = (state == FREE) && blk_valid && !release_now;
  assign clear_active = (state == CLEAR) && !rst;
  assign in_setup = (state == SETUP);
  assign in_busy = (state == BUSY);
  assign in_finish = (state == FINISH);
  assign in_done = (state == DONE);

endmodule
