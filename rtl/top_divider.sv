// Radix-4 restoring divider, two quotient digits a cycle. The caller
// guarantees dividend < divisor * 4**DIGITS, or reads the overflow flag.
// A start with short set makes only SHORT_DIGITS digits, which then stand
// in the low bits of the quotient, so that one divider serves two divisions
// of different lengths.
module top_divider #(
  parameter int DIVIDEND_W = 21,
  parameter int DIVISOR_W = 9,
  parameter int DIGITS = 8,
  parameter int SHORT_DIGITS = DIGITS
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  short,
  input  logic [DIVIDEND_W-1:0] dividend,
  input  logic [DIVISOR_W-1:0]  divisor,
  output logic [2*DIGITS-1:0]   quotient,
  output logic [DIVISOR_W-1:0]  remainder,
  output logic                  overflow
);

  localparam int Q_W = 2 * DIGITS;
  localparam int TOP_W = DIVISOR_W + 2;
  localparam int HIGH_W = DIVIDEND_W > 2 * SHORT_DIGITS ? DIVIDEND_W - 2 * SHORT_DIGITS : 1;

  logic [DIVISOR_W-1:0] rem;
  logic [Q_W-1:0]       bits;
  logic [TOP_W-1:0]     d1;
  logic [TOP_W-1:0]     d2;
  logic [TOP_W-1:0]     d3;
  logic [TOP_W-1:0]     first_rem;
  logic [TOP_W-1:0]     first_top;
  logic [TOP_W-1:0]     second_top;
  logic [1:0]           first_digit;
  logic [1:0]           second_digit;
  logic [TOP_W-1:0]     second_rem;
  localparam int SHORT_Q_W = 2 * SHORT_DIGITS;

  logic [HIGH_W-1:0]    high;
  logic [DIVIDEND_W+Q_W-1:0] wide;
  logic [DIVIDEND_W+Q_W-1:0] aligned;
  logic [3:0]           steps;
  logic                 divisor_clk;
  logic                 step_clk;

  // A short division starts with its dividend moved up by the digits it skips
  assign wide = {{Q_W{1'b0}}, dividend};
  assign aligned = short ? wide << (Q_W - SHORT_Q_W) : wide;
  assign high = HIGH_W'(aligned >> Q_W);

  // One digit: compare against d, 2d and 3d and subtract the largest that fits
  function automatic logic [TOP_W+1:0] digit_step(
    input logic [TOP_W-1:0] top,
    input logic [TOP_W-1:0] one,
    input logic [TOP_W-1:0] two,
    input logic [TOP_W-1:0] three
  );
    logic [TOP_W:0] minus1;
    logic [TOP_W:0] minus2;
    logic [TOP_W:0] minus3;
    minus1 = {1'b0, top} - {1'b0, one};
    minus2 = {1'b0, top} - {1'b0, two};
    minus3 = {1'b0, top} - {1'b0, three};
    if (!minus3[TOP_W]) begin
      return {minus3[TOP_W-1:0], 2'd3};
    end else if (!minus2[TOP_W]) begin
      return {minus2[TOP_W-1:0], 2'd2};
    end else if (!minus1[TOP_W]) begin
      return {minus1[TOP_W-1:0], 2'd1};
    end else begin
      return {top, 2'd0};
    end
  endfunction

  // Two digits a cycle
  assign first_top = {rem, bits[Q_W-1 -: 2]};
  assign {first_rem, first_digit} = digit_step(first_top, d1, d2, d3);
  assign second_top = {first_rem[DIVISOR_W-1:0], bits[Q_W-3 -: 2]};
  assign {second_rem, second_digit} = digit_step(second_top, d1, d2, d3);

  // Divisor multiples at the start, digits while steps remain
  clock_gate u_divisor_gate (
    .clk(clk),
    .enable(start),
    .test_en(scan_en),
    .gated_clk(divisor_clk)
  );

  clock_gate u_step_gate (
    .clk(clk),
    .enable(start || steps != 4'd0),
    .test_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge divisor_clk) begin
    d1 <= TOP_W'(divisor);
    d2 <= TOP_W'({divisor, 1'b0});
    d3 <= TOP_W'({divisor, 1'b0}) + TOP_W'(divisor);
    overflow <= 32'(high) >= 32'(divisor);
  end

  always_ff @(posedge step_clk) begin
    if (start) begin
      rem <= DIVISOR_W'(high);
      bits <= aligned[Q_W-1:0];
      steps <= short ? 4'(SHORT_DIGITS / 2) : 4'(DIGITS / 2);
    end else begin
      steps <= steps - 1'b1;
      rem <= second_rem[DIVISOR_W-1:0];
      bits <= {bits[Q_W-5:0], first_digit, second_digit};
    end
  end

  assign quotient = bits;
  assign remainder = rem;

endmodule
