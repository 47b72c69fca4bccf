// Clamped magnitude to the 3-bit index, with the compressor's rule
module slice_requantize (
  input  logic [6:0]  magnitude,
  input  logic [48:0] thresh,
  output logic [2:0]  index
);

  logic [7:1] reached;

  always_comb begin
    for (int m = 1; m < 8; m++) begin
      reached[m] = (magnitude >= thresh[7*m-1 -: 7]);
    end
  end

  always_comb begin
    index = 3'd0;
    for (int m = 1; m < 8; m++) begin
      if (reached[m]) begin
        index = 3'(m);
      end
    end
  end

endmodule
