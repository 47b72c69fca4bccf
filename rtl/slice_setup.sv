// Block set-up. We capture the block's parameters at the start strobe and
// derive the rate-matching figures in a fixed short sequence: E/Qm by shift
// (by an exact multiply by the inverse of 3 for Qm 6), the row step
// (E/Qm) mod (Ncb - F') by one or two subtractions, then the row starts two
// rows a cycle. Only a step of E/Qm >= 2(Ncb - F') falls back to a serial
// division of 21 cycles. setup_done comes with the second pair of rows, since
// the first beat reaches the position stage two cycles after the last pair.
module slice_setup (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [20:0]           blk_e,
  input  logic [14:0]           blk_k0,
  input  logic [14:0]           blk_ncb,
  input  logic [3:0]            blk_qm,
  input  logic [14:0]           blk_fill_start,
  input  logic [13:0]           blk_fill_len,
  input  logic                  blk_ndi,
  output logic [20:0]           e,
  output logic [3:0]            qm,
  output logic                  ndi,
  output logic [14:0]           nr,
  output logic [14:0]           fill_start,
  output logic [14:0]           fill_count,
  output logic [10:0]           nwords,
  output logic [3:0]            ncb_low,
  output logic                  no_wrap,
  output logic [14:0]           first_pos,
  output logic [20:0]           quotient,
  output logic [10:0]           filler_word_lo,
  output logic [10:0]           filler_word_hi,
  output logic [10:0]           filler_words,
  output logic [3:0][14:0]      nr_minus,
  output logic                  row_load,
  output logic [1:0]            row_pair,
  output logic [1:0][14:0]      row_rank,
  output logic [1:0][14:0]      row_distance,
  output logic                  setup_done
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    FIGURES = 3'd1,
    STEP    = 3'd2,
    DIVIDE  = 3'd3,
    ROWS    = 3'd4
  } step_t;

  step_t       step;
  logic [4:0]  count;
  logic        capture_clk;
  logic        derive_clk;
  logic [14:0] ncb;
  logic [14:0] k0;
  logic [13:0] fill_len;
  logic [15:0] fill_end;
  logic [14:0] rank0;
  logic [19:0] product_low;
  logic [7:0]  product_high;
  logic [20:0] whole;
  logic        below_once;
  logic        below_twice;
  logic [14:0] over_once;
  logic [20:0] dividend;
  logic [14:0] remainder;
  logic        fits;
  logic [14:0] trial;
  logic [15:0] shifted;
  logic [14:0] row_step;
  logic [14:0] pair_step;
  logic [15:0] double_step;
  logic [15:0] double_wrap;
  logic        pairs_valid;
  logic [1:0]  pairs_index;
  logic [1:0][14:0] pair_next;
  logic [1:0][14:0] distance_next;
  logic [14:0] distance0;
  logic [1:0][14:0] pair_rank;
  logic [1:0][14:0] pair_distance;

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

  assign fill_count = {1'b0, fill_len};
  assign fill_end = {1'b0, fill_start} + {2'b00, fill_len};

  // Wrap targets for the position stage, which reads them only while nr holds
  assign nr_minus[0] = nr - 15'd1;
  assign nr_minus[1] = nr - 15'd2;
  assign nr_minus[2] = nr - 15'd3;
  assign nr_minus[3] = nr - 15'd4;
  assign ncb_low = ncb[3:0];

  // Serial restoring divider, for heavy repetition only
  assign shifted = {remainder, dividend[20]};
  assign fits = (shifted >= {1'b0, nr});
  assign trial = 15'(shifted - {1'b0, nr});

  // E/Qm, summed from the two partial products
  assign whole = {1'b0, product_low + {product_high, 12'd0}};
  assign below_once = (whole < {6'd0, nr});
  assign below_twice = (whole < {5'd0, nr, 1'b0});
  assign over_once = 15'(whole - {6'd0, nr});

  // Next row pair, modulo Ncb - F'
  function automatic logic [14:0] add_mod(input logic [14:0] rank, input logic [14:0] increment,
                                          input logic [14:0] size);
    logic [15:0] sum;
    sum = {1'b0, rank} + {1'b0, increment};
    return (sum >= {1'b0, size}) ? 15'(sum - {1'b0, size}) : sum[14:0];
  endfunction

  // The distance to the wrap, Ncb - F' - 1 - rank, steps down alongside
  function automatic logic [14:0] sub_mod(input logic [14:0] distance, input logic [14:0] decrement,
                                          input logic [14:0] size);
    return (distance >= decrement) ? distance - decrement : 15'(distance + size - decrement);
  endfunction

  always_comb begin
    if (pairs_valid) begin
      pair_next[0] = add_mod(pair_rank[0], pair_step, nr);
      pair_next[1] = add_mod(pair_rank[1], pair_step, nr);
      distance_next[0] = sub_mod(pair_distance[0], pair_step, nr);
      distance_next[1] = sub_mod(pair_distance[1], pair_step, nr);
    end else begin
      pair_next[0] = rank0;
      pair_next[1] = add_mod(rank0, row_step, nr);
      distance_next[0] = distance0;
      distance_next[1] = sub_mod(distance0, row_step, nr);
    end
  end

  assign double_step = {row_step, 1'b0};
  assign double_wrap = double_step - {1'b0, nr};

  // Derived figures
  clock_gate u_derive_gate (
    .clk(clk),
    .enable(step != IDLE),
    .test_en(scan_en),
    .gated_clk(derive_clk)
  );

  always_ff @(posedge derive_clk) begin
    case (step)
      FIGURES: begin
        nr <= ncb - fill_count;
        nwords <= 11'((16'(ncb) + 16'd15) >> 4);
        no_wrap <= ({1'b0, e} + {8'd0, fill_len} <= {7'd0, ncb});
        // A k0 among the fillers starts after them, and at position 0 when
        // the fillers run up to Ncb
        if (k0 < fill_start) begin
          rank0 <= k0;
          first_pos <= k0;
        end else if (k0 - fill_start < fill_count && {1'b0, fill_start} + {1'b0, fill_count} >= {1'b0, ncb}) begin
          rank0 <= 15'd0;
          first_pos <= 15'd0;
        end else if (k0 - fill_start < fill_count) begin
          rank0 <= fill_start;
          first_pos <= 15'(fill_start + fill_count);
        end else begin
          rank0 <= k0 - fill_count;
          first_pos <= k0;
        end
        // E is a multiple of Qm, so E/6 is (E/2) times the inverse of 3 modulo 2^20
        case (qm)
          4'd2: product_low <= e[20:1];
          4'd4: product_low <= {1'b0, e[20:2]};
          4'd6: product_low <= 20'(e[20:1] * 20'hAAB);
          default: product_low <= {2'b00, e[20:3]};
        endcase
        product_high <= (qm == 4'd6) ? 8'(e[8:1] * 8'hAA) : 8'd0;
      end
      STEP: begin
        quotient <= whole;
        dividend <= whole;
        remainder <= 15'd0;
        if (below_once) begin
          row_step <= whole[14:0];
        end else if (below_twice) begin
          row_step <= over_once;
        end
        distance0 <= nr - 15'd1 - rank0;
        filler_word_lo <= 11'((17'(fill_start) + 17'd15) >> 4);
        filler_word_hi <= (fill_end >= {1'b0, ncb}) ? nwords : 11'(fill_end >> 4);
      end
      DIVIDE: begin
        remainder <= fits ? trial : shifted[14:0];
        dividend <= {dividend[19:0], fits};
        if (count == 5'd20) begin
          row_step <= fits ? trial : shifted[14:0];
        end
      end
      ROWS: begin
        if (!pairs_valid) begin
          pair_step <= double_wrap[15] ? double_step[14:0] : double_wrap[14:0];
          if (fill_len != 14'd0 && filler_word_hi > filler_word_lo) begin
            filler_words <= filler_word_hi - filler_word_lo;
          end else begin
            filler_words <= 11'd0;
          end
        end
        pair_rank <= pair_next;
        pair_distance <= distance_next;
      end
      default: begin
      end
    endcase
  end

  assign row_rank = pair_rank;
  assign row_distance = pair_distance;
  assign row_pair = pairs_index;

  // Sequence
  always_ff @(posedge clk) begin
    if (flush) begin
      step <= IDLE;
      count <= 5'd0;
      pairs_valid <= 1'b0;
      pairs_index <= 2'd0;
      row_load <= 1'b0;
      setup_done <= 1'b0;
    end else begin
      setup_done <= 1'b0;
      case (step)
        IDLE: begin
          if (start) begin
            step <= FIGURES;
          end
        end
        FIGURES: step <= STEP;
        STEP: begin
          count <= 5'd0;
          step <= below_twice ? ROWS : DIVIDE;
        end
        DIVIDE: begin
          count <= count + 5'd1;
          if (count == 5'd20) begin
            step <= ROWS;
          end
        end
        ROWS: begin
          pairs_valid <= 1'b1;
          row_load <= 1'b1;
          if (pairs_valid) begin
            pairs_index <= pairs_index + 2'd1;
          end
          if (pairs_valid && pairs_index == 2'd0) begin
            setup_done <= 1'b1;
          end
          if (pairs_valid && pairs_index == 2'd2) begin
            step <= IDLE;
          end
        end
        default: step <= IDLE;
      endcase
      if (step == IDLE) begin
        pairs_valid <= 1'b0;
        pairs_index <= 2'd0;
        row_load <= 1'b0;
      end
    end
  end

endmodule
