// Mid-spine stage, placed near the middle of the top: registers 2 and 8 of
// the decoder read path, and the state of the two western columns on its way
// to the east units
module top_spine
  import harq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Register 2, drives the slices' request ports
  input  logic                            request_valid,
  input  logic [2:0]                      request_slice,
  input  logic [ADDR_W-1:0]               request_addr,
  input  logic                            request_last,
  output logic [SLICES-1:0]               rd_valid,
  output logic [ADDR_W-1:0]               rd_addr,
  output logic                            rd_last,

  // Register 8, the OR of the four columns
  input  logic [COLUMNS-1:0]              column_valid,
  input  logic [COLUMNS-1:0]              column_err,
  input  logic [COLUMNS-1:0][63:0]        column_data,
  output logic                            spine_valid,
  output logic                            spine_err,
  output logic [63:0]                     spine_data,

  // Western columns' state
  input  logic [3:0][3:0]                 st_in,
  input  logic [3:0][ADDR_W-1:0]          span_first_in,
  input  logic [3:0][COUNT_W-1:0]         span_count_in,
  input  logic [3:0][ADDR_W-1:0]          wspan_first_in,
  input  logic [3:0][COUNT_W-1:0]         wspan_count_in,
  output logic [3:0][3:0]                 st_out,
  output logic [3:0][ADDR_W-1:0]          span_first_out,
  output logic [3:0][COUNT_W-1:0]         span_count_out,
  output logic [3:0][ADDR_W-1:0]          wspan_first_out,
  output logic [3:0][COUNT_W-1:0]         wspan_count_out
);

  // Read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= request_valid ? SLICES'(1) << request_slice : '0;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= request_addr;
    rd_last <= request_last;
  end

  // Read responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= |column_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_err <= |column_err;
    spine_data <= column_data[0] | column_data[1] | column_data[2] | column_data[3];
  end

  // Slice state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_out <= '0;
    end else begin
      st_out <= st_in;
    end
  end

  always_ff @(posedge clk) begin
    span_first_out <= span_first_in;
    span_count_out <= span_count_in;
    wspan_first_out <= wspan_first_in;
    wspan_count_out <= wspan_count_in;
  end

endmodule
