// Integrated clock gate of the kit; test_en keeps the clock running in scan shift
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_en),
    .GCLK(gated_clk)
  );

endmodule
