// Pipeline stage with a registered ready: a main register and a skid register
module top_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic             running;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;

  assign in_ready = running & ~skid_valid;
  assign in_fire = in_valid & in_ready;
  assign main_free = ~main_valid | out_ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
      if (main_free) begin
        main_valid <= skid_valid | in_fire;
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!main_free && in_fire) begin
      skid_data <= in_data;
    end
  end

endmodule
