// Header checks and the segmentation and rate-matching arithmetic of one
// transport block (TS 38.212 clauses 5.2.2 and 5.4.2.1). A header starts a
// fixed schedule of phases, each one register deep, and the result is valid
// from phase 16 until it is taken. Each phase writes its registers through a
// clock gate of its own. Constant divisors use reciprocal multiplication; the
// divisions by C and by C*Kb use radix-4 dividers.
module top_parse
  import harq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [63:0]         header,
  input  logic                lbrm_enable,
  input  logic [TBS_W-1:0]    lbrm_tbs,
  input  logic [TBS_W:0]      lbrm_limit,
  input  logic                take,
  output logic                idle,
  output logic                result_valid,
  output logic                reject,
  output logic                ndi,
  output logic [PROC_W-1:0]   proc,
  output logic                bg,
  output logic [3:0]          qm,
  output logic [8:0]          blocks,
  output logic [8:0]          short_blocks,
  output logic [E_W-1:0]      e_short,
  output logic [5:0]          symbol_bits,
  output logic [NCB_W-1:0]    k0,
  output logic [NCB_W-1:0]    ncb,
  output logic [ZC_W-1:0]     zc,
  output logic [K_W-1:0]      k,
  output logic [FILL_W-1:0]   fill,
  output logic [NCB_W-1:0]    fill_start,
  output logic [FILL_W-1:0]   fill_len
);

  localparam int DONE_PHASE = 16;

  logic [4:0]       phase;
  logic [TBS_W-1:0] tbs;
  logic [2:0]       layers;
  logic [1:0]       rv;
  logic [G_W-1:0]   g;
  logic             reserved_set;
  logic             lbrm_on;
  logic             lbrm_low;
  logic [TBS_W:0]   limit;
  logic [TBS_W-1:0] b;
  logic             first_stage;
  logic             second_stage;
  logic             header_clk;
  logic             phase1_clk;
  logic             phase2_clk;
  logic             phase3_clk;
  logic             phase4_clk;
  logic             phase5_clk;
  logic             phase6_clk;
  logic             phase9_clk;
  logic             phase10_clk;
  logic             phase11_clk;
  logic             phase12_clk;
  logic             phase15_clk;
  logic             operand_clk;
  logic             first_clk;
  logic             second_clk;

  // Header fields and B = A + L
  always_ff @(posedge header_clk) begin
    tbs <= header[HDR_TBS_LSB +: TBS_W];
    qm <= header[HDR_QM_LSB +: 4];
    layers <= header[HDR_LAYERS_LSB +: 3];
    rv <= header[HDR_RV_LSB +: 2];
    bg <= header[HDR_BG_BIT];
    ndi <= header[HDR_NDI_BIT];
    g <= header[HDR_G_LSB +: G_W];
    proc <= header[HDR_PROC_LSB +: PROC_W];
    reserved_set <= |header[63:HDR_RSVD_LSB];
    b <= header[HDR_TBS_LSB +: TBS_W] + (header[HDR_TBS_LSB +: TBS_W] > 21'd3824 ? 21'd24 : 21'd16);
    lbrm_on <= lbrm_enable;
    lbrm_low <= lbrm_enable && lbrm_tbs < header[HDR_TBS_LSB +: TBS_W];
    limit <= lbrm_limit;
  end

  // Phase counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == 5'd0) begin
      if (start) begin
        phase <= 5'd1;
      end
    end else if (phase == 5'(DONE_PHASE)) begin
      if (take) begin
        phase <= '0;
      end
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign idle = phase == 5'd0;
  assign result_valid = phase == 5'(DONE_PHASE);

  // Register gates, one for each phase that writes
  assign first_stage = phase == 5'd2 || phase == 5'd4 || phase == 5'd11 || phase == 5'd13;
  assign second_stage = phase == 5'd3 || phase == 5'd5 || phase == 5'd12 || phase == 5'd14;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(start),
    .test_en(scan_en),
    .gated_clk(header_clk)
  );

  clock_gate u_phase1_gate (
    .clk(clk),
    .enable(phase == 5'd1),
    .test_en(scan_en),
    .gated_clk(phase1_clk)
  );

  clock_gate u_phase2_gate (
    .clk(clk),
    .enable(phase == 5'd2),
    .test_en(scan_en),
    .gated_clk(phase2_clk)
  );

  clock_gate u_phase3_gate (
    .clk(clk),
    .enable(phase == 5'd3),
    .test_en(scan_en),
    .gated_clk(phase3_clk)
  );

  clock_gate u_phase4_gate (
    .clk(clk),
    .enable(phase == 5'd4),
    .test_en(scan_en),
    .gated_clk(phase4_clk)
  );

  clock_gate u_phase5_gate (
    .clk(clk),
    .enable(phase == 5'd5),
    .test_en(scan_en),
    .gated_clk(phase5_clk)
  );

  clock_gate u_phase6_gate (
    .clk(clk),
    .enable(phase == 5'd6),
    .test_en(scan_en),
    .gated_clk(phase6_clk)
  );

  clock_gate u_phase9_gate (
    .clk(clk),
    .enable(phase == 5'd9),
    .test_en(scan_en),
    .gated_clk(phase9_clk)
  );

  clock_gate u_phase10_gate (
    .clk(clk),
    .enable(phase == 5'd10),
    .test_en(scan_en),
    .gated_clk(phase10_clk)
  );

  clock_gate u_phase11_gate (
    .clk(clk),
    .enable(phase == 5'd11),
    .test_en(scan_en),
    .gated_clk(phase11_clk)
  );

  clock_gate u_phase12_gate (
    .clk(clk),
    .enable(phase == 5'd12),
    .test_en(scan_en),
    .gated_clk(phase12_clk)
  );

  clock_gate u_phase15_gate (
    .clk(clk),
    .enable(phase == 5'd15),
    .test_en(scan_en),
    .gated_clk(phase15_clk)
  );

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(phase == 5'd1 || phase == 5'd3 || phase == 5'd10 || phase == 5'd12),
    .test_en(scan_en),
    .gated_clk(operand_clk)
  );

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_stage),
    .test_en(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_stage),
    .test_en(scan_en),
    .gated_clk(second_clk)
  );

  // Phase 1: range checks, G shifted by the power of two in NL*Qm
  logic [1:0]       qm_twos;
  logic [1:0]       layer_twos;
  logic [2:0]       twos;
  logic [1:0]       threes;
  logic [G_W-1:0]   g_shifted;
  logic             g_low_set;
  logic             tbs_bad;
  logic             qm_bad;
  logic             layers_bad;
  logic             g_zero;
  logic             big;

  always_comb begin
    case (qm)
      4'd4: qm_twos = 2'd2;
      4'd8: qm_twos = 2'd3;
      default: qm_twos = 2'd1;
    endcase
    case (layers)
      3'd2: layer_twos = 2'd1;
      3'd4: layer_twos = 2'd2;
      default: layer_twos = 2'd0;
    endcase
  end

  assign twos = 3'(qm_twos) + 3'(layer_twos);

  always_ff @(posedge phase1_clk) begin
    threes <= 2'(qm == 4'd6) + 2'(layers == 3'd3);
    g_shifted <= g >> twos;
    g_low_set <= |(g & ~({G_W{1'b1}} << twos));
    symbol_bits <= 6'(qm * layers);
    tbs_bad <= tbs < 21'd24 || tbs > 21'd1277992;
    qm_bad <= !(qm == 4'd2 || qm == 4'd4 || qm == 4'd6 || qm == 4'd8);
    layers_bad <= layers == 3'd0 || layers > 3'd4;
    g_zero <= g == '0;
    big <= b > (bg ? 21'd3840 : 21'd8448);
  end

  // One reciprocal multiplier, shared by the phases: C (2 and 3), G / 3 or
  // G / 9 (4 and 5), and the two divisions of k0 (11 and 12, 13 and 14). The
  // operands are registered in the phase before the first stage by the logic
  // that makes them, so the partial products start straight from flops.
  logic [16:0] c_recip;
  logic [19:0] g_recip;
  logic [21:0] multiplicand;
  logic [19:0] multiplier;
  logic [31:0] partial_low;
  logic [31:0] partial_high;
  logic [41:0] product;
  logic [41:0] sum;
  logic [19:0] g_prime;
  logic [19:0] k0_recip;
  logic [15:0] k0_column;
  logic [19:0] odd_recip;
  logic [15:0] n_clipped;
  logic [5:0]  k0_numerator;
  logic [3:0]  zc_shift;

  assign c_recip = bg ? 17'd70345 : 17'd127463;
  assign g_recip = threes == 2'd2 ? 20'd233017 : 20'd699051;
  assign k0_recip = bg ? 20'd671089 : 20'd1016801;
  assign sum = 42'(partial_low) + (42'(partial_high) << 10);
  assign k0_column = 16'(sum >> ((bg ? 6'd25 : 6'd26) + 6'(zc_shift)));

  always_ff @(posedge operand_clk) begin
    case (phase)
      5'd1: begin
        multiplicand <= 22'(TBS_W'(b + (bg ? 21'd3815 : 21'd8423)) >> 3);
        multiplier <= 20'(c_recip);
      end
      5'd3: begin
        multiplicand <= 22'(g_shifted);
        multiplier <= g_recip;
      end
      5'd10: begin
        multiplicand <= 22'(n_clipped) * 22'(k0_numerator);
        multiplier <= k0_recip;
      end
      default: begin
        multiplicand <= 22'(k0_column);
        multiplier <= odd_recip;
      end
    endcase
  end

  always_ff @(posedge first_clk) begin
    partial_low <= multiplicand * multiplier[9:0];
    partial_high <= multiplicand * multiplier[19:10];
  end

  always_ff @(posedge second_clk) begin
    product <= sum;
  end

  // Phase 4: C
  always_ff @(posedge phase4_clk) begin
    if (!big) begin
      blocks <= 9'd1;
    end else if (bg) begin
      blocks <= 9'(product >> 25);
    end else begin
      blocks <= 9'(product >> 27);
    end
  end

  assign g_prime = threes == 2'd0 ? 20'(g_shifted) : 20'(product >> 21);

  // Phase 5: operands of the dividers
  logic [4:0]       kb;
  logic [12:0]      blocks_kb;
  logic [TBS_W-1:0] b_prime;
  logic [TBS_W-1:0] t_dividend;
  logic             divide;
  logic             g_bad;
  logic             blocks_bad;

  // Kb and the per-block step of the t dividend, registered early to keep
  // them off the path into the dividers
  logic [5:0]       kb_step;
  logic [TBS_W-1:0] b_less;

  always_ff @(posedge phase2_clk) begin
    if (!bg) begin
      kb <= 5'd22;
    end else if (b > 21'd640) begin
      kb <= 5'd10;
    end else if (b > 21'd560) begin
      kb <= 5'd9;
    end else if (b > 21'd192) begin
      kb <= 5'd8;
    end else begin
      kb <= 5'd6;
    end
    b_less <= b - 1'b1;
  end

  always_ff @(posedge phase3_clk) begin
    kb_step <= (big ? 6'd24 : 6'd0) + 6'(kb);
  end

  assign blocks_kb = blocks * kb;
  // A single block carries no code block CRC, so B' = B there
  assign b_prime = big ? b + 21'(blocks) * 21'd24 : b;
  assign t_dividend = b_less + 21'(blocks) * 21'(kb_step);
  logic        divide_q;

  assign divide = phase == 5'd5;
  assign divide_q = phase == 5'd9;

  always_ff @(posedge phase5_clk) begin
    blocks_bad <= blocks > 9'd256;
  end

  always_ff @(posedge phase6_clk) begin
    g_bad <= g_low_set || (threes == 2'd1 && 21'(g_prime) * 21'd3 != g_shifted) || (threes == 2'd2 && 21'(g_prime) * 21'd9 != g_shifted);
  end

  // Phases 6 to 14: K' = B'/C, t = ceil(K'/Kb), Nref = floor(3 TBS_LBRM / 2C), G'/C
  logic [15:0] k_quotient;
  logic [8:0]  k_remainder;
  logic        k_overflow;
  logic [11:0] t_quotient;
  logic [15:0] n_quotient;
  logic [8:0]  n_remainder;
  logic        n_overflow;
  logic [19:0] q_quotient;
  logic [8:0]  q_remainder;
  logic        q_overflow;

  top_divider #(.DIVIDEND_W(TBS_W), .DIVISOR_W(9), .DIGITS(8)) u_divide_k (
    .clk(clk),
    .scan_en(scan_en),
    .start(divide),
    .dividend(b_prime),
    .divisor(blocks),
    .short(1'b0),
    .quotient(k_quotient),
    .remainder(k_remainder),
    .overflow(k_overflow)
  );


  top_divider #(.DIVIDEND_W(TBS_W + 1), .DIVISOR_W(9), .DIGITS(8)) u_divide_n (
    .clk(clk),
    .scan_en(scan_en),
    .start(divide),
    .dividend(limit),
    .divisor(blocks),
    .short(1'b0),
    .quotient(n_quotient),
    .remainder(n_remainder),
    .overflow(n_overflow)
  );

  // t (phases 5 to 8) and then G'/C (phases 9 to 14) share one divider
  logic [19:0] tq_quotient;
  logic [12:0] tq_remainder;
  logic        tq_overflow;

  top_divider #(.DIVIDEND_W(TBS_W), .DIVISOR_W(13), .DIGITS(10), .SHORT_DIGITS(6)) u_divide_tq (
    .clk(clk),
    .scan_en(scan_en),
    .start(divide || divide_q),
    .short(divide),
    .dividend(divide ? t_dividend : TBS_W'(g_prime)),
    .divisor(divide ? blocks_kb : 13'(blocks)),
    .quotient(tq_quotient),
    .remainder(tq_remainder),
    .overflow(tq_overflow)
  );

  assign t_quotient = tq_quotient[11:0];
  assign q_quotient = tq_quotient;
  assign q_remainder = tq_remainder[8:0];
  assign q_overflow = tq_overflow;

  // Phase 9: Zc, the least lifting size a*2^j not below t
  logic [9:0] zc_round;

  always_comb begin
    zc_round = 10'(t_quotient);
    if (t_quotient < 12'd2) begin
      zc_round = 10'd2;
    end
    for (int p = 4; p < 10; p++) begin
      if (t_quotient[p] && (t_quotient >> (p + 1)) == '0) begin
        zc_round = 10'((({2'b0, t_quotient} + (14'd1 << (p - 3)) - 14'd1) >> (p - 3)) << (p - 3));
      end
    end
  end

  always_ff @(posedge phase9_clk) begin
    zc <= ZC_W'(zc_round);
  end

  // Phase 10: K, N, the odd part of Zc and the first product of k0
  logic [3:0]       zc_odd;
  logic [K_W-1:0]   k_prime;
  logic             k_bad;
  logic [NCB_W-1:0] n;
  logic [15:0]      n_ref;
  logic [3:0]       zc_zeros;

  always_comb begin
    case ({bg, rv})
      3'b001: k0_numerator = 6'd17;
      3'b010: k0_numerator = 6'd33;
      3'b011: k0_numerator = 6'd56;
      3'b101: k0_numerator = 6'd13;
      3'b110: k0_numerator = 6'd25;
      3'b111: k0_numerator = 6'd43;
      default: k0_numerator = 6'd0;
    endcase
    zc_zeros = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (zc[i]) begin
        zc_zeros = 4'(i);
      end
    end
  end

  assign n_clipped = n_overflow ? 16'hFFFF : n_quotient;

  always_ff @(posedge phase10_clk) begin
    k_prime <= k_quotient[K_W-1:0];
    k_bad <= k_overflow || k_remainder != '0 || k_quotient[15:K_W] != '0;
    k <= K_W'(zc * (bg ? K_W'(10) : K_W'(22)));
    n <= NCB_W'(zc * (bg ? NCB_W'(50) : NCB_W'(66)));
    n_ref <= n_clipped;
    zc_shift <= zc_zeros;
    zc_odd <= 4'(zc >> zc_zeros);
  end

  // Phase 11: Ncb and fillers
  logic             limited;
  logic [NCB_W-1:0] fill_end;
  logic [6:0]       fill_low;
  logic             fill_borrow;

  always_ff @(posedge phase11_clk) begin
    limited <= lbrm_on && 16'(n) > n_ref;
    ncb <= (lbrm_on && 16'(n) > n_ref) ? NCB_W'(n_ref) : n;
    fill_start <= NCB_W'(k_prime) - NCB_W'({zc, 1'b0});
    fill_end <= NCB_W'(k) - NCB_W'({zc, 1'b0});
    {fill_borrow, fill_low} <= {1'b0, k[6:0]} - {1'b0, k_prime[6:0]};
  end

  // F = K - K' in two halves, phases 11 and 12, since one 14-bit subtraction
  // after the phase-10 registers missed the clock once placed
  always_ff @(posedge phase12_clk) begin
    fill <= {k[K_W-1:7] - k_prime[K_W-1:7] - 7'(fill_borrow), fill_low};
  end

  // Phase 12: filler length inside Ncb
  logic [NCB_W-1:0] fill_top;

  assign fill_top = fill_end < ncb ? fill_end : ncb;

  always_ff @(posedge phase12_clk) begin
    fill_len <= fill_top > fill_start ? FILL_W'(fill_top - fill_start) : '0;
  end

  // Phase 15: E = NL*Qm*floor(G'/C) and the verdict
  always_ff @(posedge phase15_clk) begin
    e_short <= E_W'(q_quotient * E_W'(symbol_bits));
    short_blocks <= blocks - q_remainder;
    reject <= reserved_set || tbs_bad || qm_bad || layers_bad || g_zero || g_bad || lbrm_low || blocks_bad || k_bad || q_overflow || q_quotient == '0;
  end

  // Phases 13 to 15: k0 = floor(numerator * Ncb / (N/Zc * a * 2^j)) * Zc

  always_comb begin
    case (zc_odd)
      4'd3: odd_recip = 20'd174763;
      4'd5: odd_recip = 20'd104858;
      4'd7: odd_recip = 20'd74899;
      4'd9: odd_recip = 20'd58255;
      4'd11: odd_recip = 20'd47663;
      4'd13: odd_recip = 20'd40330;
      4'd15: odd_recip = 20'd34953;
      default: odd_recip = 20'd524288;
    endcase
  end

  always_ff @(posedge phase15_clk) begin
    k0 <= limited ? NCB_W'(6'(product >> 19) * zc) : NCB_W'(k0_numerator * zc);
  end

endmodule
