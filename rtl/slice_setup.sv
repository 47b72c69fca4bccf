// Block set-up: holds the block's parameters and derives the rate-matching
// figures that the position generators, span tracking and drain need. After
// the start strobe a short sequence runs two serial divisions (E/Qm, then that
// quotient modulo Ncb-F') and steps the row starts one row a cycle.
// setup_done rises 58 cycles after the start strobe.
module slice_setup (
  input  logic        clk,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        start,
  input  logic [20:0] blk_e,
  input  logic [14:0] blk_k0,
  input  logic [14:0] blk_ncb,
  input  logic [3:0]  blk_qm,
  input  logic [14:0] blk_fill_start,
  input  logic [13:0] blk_fill_len,
  input  logic        blk_ndi,
  output logic [20:0] e,
  output logic [3:0]  qm,
  output logic        ndi,
  output logic [14:0] nr,
  output logic [14:0] fill_start,
  output logic [14:0] fill_count,
  output logic [10:0] nwords,
  output logic        no_wrap,
  output logic [14:0] first_pos,
  output logic [20:0] quotient,
  output logic [10:0] filler_word_lo,
  output logic [10:0] filler_word_hi,
  output logic [10:0] filler_words,
  output logic [3:0][14:0] nr_minus,
  output logic        row_load,
  output logic [2:0]  row_index,
  output logic [14:0] row_rank,
  output logic        setup_done
);

  typedef enum logic [3:0] {
    IDLE     = 4'd0,
    ROOM     = 4'd1,
    FILL     = 4'd2,
    RANGE    = 4'd3,
    RANK     = 4'd4,
    FILLER   = 4'd5,
    DIVIDE_E = 4'd6,
    DIVIDE_R = 4'd7,
    ROWS     = 4'd8,
    READY    = 4'd9
  } step_t;

  step_t       step;
  logic        capture_clk;
  logic        derive_clk;
  logic [14:0] ncb;
  logic [14:0] k0;
  logic [13:0] fill_len;
  logic [15:0] room;
  logic [15:0] fill_end;
  logic [14:0] rank0;
  logic [4:0]  bit_count;
  logic [20:0] dividend;
  logic [14:0] remainder;
  logic [14:0] divisor;
  logic        fits;
  logic [14:0] trial;
  logic [15:0] shifted;
  logic [14:0] row_step;
  logic [15:0] row_sum;
  logic [15:0] row_wrap;
  logic [10:0] word_lo;
  logic [10:0] word_hi;

  // Parameter registers
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(start),
    .test_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    e <= blk_e;
    k0 <= blk_k0;
    ncb <= blk_ncb;
    qm <= blk_qm;
    fill_start <= blk_fill_start;
    fill_len <= blk_fill_len;
    ndi <= blk_ndi;
  end

  // Serial restoring divider step
  assign shifted = {remainder, dividend[20]};
  assign fits = (shifted >= {1'b0, divisor});
  assign trial = 15'(shifted - {1'b0, divisor});

  // Row start step
  assign row_sum = {1'b0, row_rank} + {1'b0, row_step};
  assign row_wrap = row_sum - {1'b0, nr};

  assign word_lo = 11'((17'(fill_start) + 17'd15) >> 4);
  assign word_hi = (fill_end >= {1'b0, ncb}) ? nwords : 11'(fill_end >> 4);

  // Derived figures
  clock_gate u_derive_gate (
    .clk(clk),
    .enable(step != IDLE && step != READY),
    .test_en(scan_en),
    .gated_clk(derive_clk)
  );

  always_ff @(posedge derive_clk) begin
    case (step)
      ROOM: begin
        room <= {1'b0, ncb} - {1'b0, fill_start};
        nwords <= 11'((16'(ncb) + 16'd15) >> 4);
      end
      FILL: begin
        if (room[15] || room == 16'd0) begin
          fill_count <= 15'd0;
        end else if ({2'b00, fill_len} < room) begin
          fill_count <= {1'b0, fill_len};
        end else begin
          fill_count <= room[14:0];
        end
      end
      RANGE: begin
        fill_end <= {1'b0, fill_start} + {1'b0, fill_count};
        nr <= ncb - fill_count;
      end
      RANK: begin
        if (k0 < fill_start) begin
          rank0 <= k0;
          first_pos <= k0;
        end else if ({1'b0, k0} < fill_end) begin
          rank0 <= fill_start;
          first_pos <= fill_end[14:0];
        end else begin
          rank0 <= k0 - fill_count;
          first_pos <= k0;
        end
        no_wrap <= ({1'b0, e} <= {7'd0, nr});
        nr_minus[0] <= nr - 15'd1;
        nr_minus[1] <= nr - 15'd2;
        nr_minus[2] <= nr - 15'd3;
        nr_minus[3] <= nr - 15'd4;
        filler_word_lo <= word_lo;
        filler_word_hi <= word_hi;
        dividend <= e;
        remainder <= 15'd0;
        divisor <= {11'd0, qm};
      end
      FILLER: begin
        if (fill_count != 15'd0 && filler_word_hi > filler_word_lo) begin
          filler_words <= filler_word_hi - filler_word_lo;
        end else begin
          filler_words <= 11'd0;
        end
      end
      DIVIDE_E: begin
        if (fits) begin
          remainder <= trial;
        end else begin
          remainder <= shifted[14:0];
        end
        dividend <= {dividend[19:0], fits};
        if (bit_count == 5'd20) begin
          quotient <= {dividend[19:0], fits};
        end
      end
      DIVIDE_R: begin
        if (bit_count == 5'd0) begin
          dividend <= quotient;
          remainder <= 15'd0;
          divisor <= nr;
        end else begin
          if (fits) begin
            remainder <= trial;
          end else begin
            remainder <= shifted[14:0];
          end
          dividend <= {dividend[19:0], fits};
        end
      end
      ROWS: begin
        if (bit_count == 5'd0) begin
          row_step <= remainder;
        end
      end
      default: begin
      end
    endcase
  end

  // Row starts, one row a cycle
  assign row_load = (step == ROWS) && (bit_count != 5'd0);
  assign row_index = 3'(bit_count - 5'd1);

  always_ff @(posedge derive_clk) begin
    if (step == ROWS) begin
      if (bit_count == 5'd0) begin
        row_rank <= rank0;
      end else if (row_wrap[15]) begin
        row_rank <= row_sum[14:0];
      end else begin
        row_rank <= row_wrap[14:0];
      end
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (flush) begin
      step <= IDLE;
      bit_count <= 5'd0;
      setup_done <= 1'b0;
    end else begin
      setup_done <= 1'b0;
      case (step)
        IDLE: begin
          if (start) begin
            step <= ROOM;
          end
        end
        ROOM: step <= FILL;
        FILL: step <= RANGE;
        RANGE: step <= RANK;
        RANK: begin
          step <= FILLER;
          bit_count <= 5'd0;
        end
        FILLER: step <= DIVIDE_E;
        DIVIDE_E: begin
          if (bit_count == 5'd20) begin
            bit_count <= 5'd0;
            step <= DIVIDE_R;
          end else begin
            bit_count <= bit_count + 5'd1;
          end
        end
        DIVIDE_R: begin
          if (bit_count == 5'd21) begin
            bit_count <= 5'd0;
            step <= ROWS;
          end else begin
            bit_count <= bit_count + 5'd1;
          end
        end
        ROWS: begin
          if (bit_count == 5'd8) begin
            step <= READY;
            setup_done <= 1'b1;
          end else begin
            bit_count <= bit_count + 5'd1;
          end
        end
        READY: step <= IDLE;
        default: step <= IDLE;
      endcase
    end
  end

endmodule
