// Mid-spine stage, placed near the middle of the top: registers 2 and 8 of
// the decoder read path, the state of the two western columns on its way to
// the east units, and the allocator's records and the invalidates between
// the west and the east units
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
  output logic [3:0][COUNT_W-1:0]         wspan_count_out,

  // Block records, starts, releases and invalidates on their way east
  input  logic [SLICES-1:0]               assigned_in,
  input  logic [SLICES-1:0]               released_in,
  input  logic [1:0]                      invalidate_in,
  input  logic [1:0][PROC_W-1:0]          invalidate_proc_in,
  input  logic [SLICES-1:0]               table_cw_in,
  input  logic [SLICES-1:0][PROC_W-1:0]   table_proc_in,
  input  logic [SLICES-1:0][BLOCK_W-1:0]  table_block_in,
  input  logic [SLICES-1:0]               table_last_in,
  input  logic [SLICES-1:0]               table_ndi_in,
  input  logic [SLICES-1:0]               table_bg_in,
  input  logic [SLICES-1:0][ZC_W-1:0]     table_zc_in,
  input  logic [SLICES-1:0][K_W-1:0]      table_k_in,
  input  logic [SLICES-1:0][FILL_W-1:0]   table_fill_in,
  input  logic [SLICES-1:0][NCB_W-1:0]    table_ncb_in,
  output logic [SLICES-1:0]               assigned_out,
  output logic [SLICES-1:0]               released_out,
  output logic [1:0]                      invalidate_out,
  output logic [1:0][PROC_W-1:0]          invalidate_proc_out,
  output logic [SLICES-1:0]               table_cw_out,
  output logic [SLICES-1:0][PROC_W-1:0]   table_proc_out,
  output logic [SLICES-1:0][BLOCK_W-1:0]  table_block_out,
  output logic [SLICES-1:0]               table_last_out,
  output logic [SLICES-1:0]               table_ndi_out,
  output logic [SLICES-1:0]               table_bg_out,
  output logic [SLICES-1:0][ZC_W-1:0]     table_zc_out,
  output logic [SLICES-1:0][K_W-1:0]      table_k_out,
  output logic [SLICES-1:0][FILL_W-1:0]   table_fill_out,
  output logic [SLICES-1:0][NCB_W-1:0]    table_ncb_out,

  // Sent invalidates on their way west
  input  logic                            invalidate_sent_in,
  input  logic [4:0]                      invalidate_target_in,
  output logic                            invalidate_sent_out,
  output logic [4:0]                      invalidate_target_out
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

  // Block records and invalidates, first of their two stages east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assigned_out <= '0;
      released_out <= '0;
      invalidate_out <= '0;
    end else begin
      assigned_out <= assigned_in;
      released_out <= released_in;
      invalidate_out <= invalidate_in;
    end
  end

  always_ff @(posedge clk) begin
    invalidate_proc_out <= invalidate_proc_in;
    table_cw_out <= table_cw_in;
    table_proc_out <= table_proc_in;
    table_block_out <= table_block_in;
    table_last_out <= table_last_in;
    table_ndi_out <= table_ndi_in;
    table_bg_out <= table_bg_in;
    table_zc_out <= table_zc_in;
    table_k_out <= table_k_in;
    table_fill_out <= table_fill_in;
    table_ncb_out <= table_ncb_in;
  end

  // Sent invalidates, second of their two stages west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_sent_out <= 1'b0;
    end else begin
      invalidate_sent_out <= invalidate_sent_in;
    end
  end

  always_ff @(posedge clk) begin
    invalidate_target_out <= invalidate_target_in;
  end

endmodule
