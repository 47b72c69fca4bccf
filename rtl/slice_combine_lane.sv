// First combine step of one lane: expand both codes to signed levels and add
// them, saturating to 127 in magnitude. An unmasked lane carries the prior
// code through unchanged.
module slice_combine_lane (
  input  logic [55:0] level,
  input  logic [3:0]  prior,
  input  logic [3:0]  update,
  input  logic        change,
  output logic        keep,
  output logic        negative,
  output logic [6:0]  magnitude
);

  logic [6:0] prior_level;
  logic [6:0] update_level;
  logic [7:0] sum;
  logic [7:0] difference;

  assign prior_level = level[7*prior[2:0] +: 7];
  assign update_level = level[7*update[2:0] +: 7];
  assign sum = {1'b0, prior_level} + {1'b0, update_level};
  assign difference = {1'b0, prior_level} - {1'b0, update_level};

  always_comb begin
    keep = !change;
    if (!change) begin
      negative = 1'b0;
      magnitude = {3'd0, prior};
    end else if (prior[3] == update[3]) begin
      negative = prior[3] && (sum != 8'd0);
      magnitude = sum[7] ? 7'd127 : sum[6:0];
    end else if (!difference[7]) begin
      negative = prior[3] && (difference != 8'd0);
      magnitude = difference[6:0];
    end else begin
      negative = update[3];
      magnitude = 7'(8'd0 - difference);
    end
  end

endmodule
