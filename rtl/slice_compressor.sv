// One LLR to a 4-bit code: the requantizer's index of the clamped magnitude,
// and the sign, which is set only with a nonzero index
module slice_compressor (
  input  logic [7:0]  llr,
  input  logic [48:0] thresh,
  output logic [3:0]  code
);

  logic [7:0] magnitude;
  logic [6:0] clamped;
  logic [2:0] index;

  assign magnitude = llr[7] ? (8'd0 - llr) : llr;
  assign clamped = magnitude[7] ? 7'd127 : magnitude[6:0];

  slice_requantize u_requantize (
    .magnitude(clamped),
    .thresh(thresh),
    .index(index)
  );

  assign code = {llr[7] && (index != 3'd0), index};

endmodule
