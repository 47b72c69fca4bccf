// Pipeline stage with a main register, a skid register and a ready that is
// itself a register, so it can drive a port directly
module top_stage #(
  parameter int WIDTH = 8,
  parameter int FLAGS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic             skid_next;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] load_data;
  logic             in_fire;
  logic             main_free;

  assign in_fire = in_valid & in_ready;
  assign main_free = ~main_valid | out_ready;
  assign skid_next = ~main_free & (skid_valid | in_fire);
  assign out_valid = main_valid;
  assign out_data = main_data;

  // Control
  // allow takes effect on the ready of the next cycle. The ready and valid
  // registers may take an earlier reset where they drive ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      main_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_next & allow;
      if (main_free) begin
        main_valid <= skid_valid | in_fire;
      end
    end
  end

  // Data
  // The top FLAGS bits read zero while no beat is held, so flag outputs taken
  // straight from the register are low whenever valid is.
  always_comb begin
    load_data = skid_valid ? skid_data : in_data;
    if (FLAGS > 0 && !(skid_valid || in_fire)) begin
      load_data[WIDTH-1 -: (FLAGS > 0 ? FLAGS : 1)] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= load_data;
    end
    if (!main_free && in_fire) begin
      skid_data <= in_data;
    end
  end

endmodule
