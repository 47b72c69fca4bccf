// Decoder read path: ten registers from the request ports to the response
// ports for every slice. Registers 3 to 6 are inside the slice.
module top_read
  import harq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,
  input  logic [55:0]                  level,

  input  logic                         dec_req_valid,
  input  logic [2:0]                   dec_req_slice,
  input  logic [ADDR_W-1:0]            dec_req_addr,
  input  logic                         dec_req_last,

  output logic [SLICES-1:0]            rd_valid,
  output logic [ADDR_W-1:0]            rd_addr,
  output logic                         rd_last,
  input  logic [SLICES-1:0]            rd_rsp_valid,
  input  logic [SLICES-1:0]            rd_rsp_err,
  input  logic [SLICES-1:0][63:0]      rd_rsp_data,

  output logic                         dec_rsp_valid,
  output logic                         dec_rsp_err,
  output logic [127:0]                 dec_rsp_data,
  output logic                         error_event
);

  // 1: east request register
  logic              request_valid;
  logic [2:0]        request_slice;
  logic [ADDR_W-1:0] request_addr;
  logic              request_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= dec_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_slice <= dec_req_slice;
    request_addr <= dec_req_addr;
    request_last <= dec_req_last;
  end

  // 2: mid-spine stage, drives the slices' request ports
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

  // 7: column OR of the north and south slice
  logic [3:0]        column_valid;
  logic [3:0]        column_err;
  logic [3:0][63:0]  column_data;

  for (genvar c = 0; c < 4; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
      end else begin
        column_valid[c] <= rd_rsp_valid[c] || rd_rsp_valid[c + 4];
      end
    end

    always_ff @(posedge clk) begin
      column_err[c] <= (rd_rsp_valid[c] && rd_rsp_err[c]) || (rd_rsp_valid[c + 4] && rd_rsp_err[c + 4]);
      column_data[c] <= (rd_rsp_valid[c] ? rd_rsp_data[c] : 64'd0) | (rd_rsp_valid[c + 4] ? rd_rsp_data[c + 4] : 64'd0);
    end
  end

  // 8: spine stage, OR of the four columns
  logic        spine_valid;
  logic        spine_err;
  logic [63:0] spine_data;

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

  // 9: collect register at the east edge
  logic        collect_valid;
  logic        collect_err;
  logic [63:0] collect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= spine_valid;
    end
  end

  always_ff @(posedge clk) begin
    collect_err <= spine_err;
    collect_data <= spine_data;
  end

  // 10: decompress into the response register
  logic [127:0] expanded;

  for (genvar i = 0; i < WORD_LLRS; i++) begin : g_lane
    logic [3:0] code;
    logic [6:0] magnitude;

    assign code = collect_data[4*i +: 4];
    assign magnitude = level[7*code[2:0] +: 7];
    assign expanded[8*i +: 8] = code[3] ? -{1'b0, magnitude} : {1'b0, magnitude};
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      dec_rsp_valid <= 1'b0;
      dec_rsp_err <= 1'b0;
    end else begin
      dec_rsp_valid <= collect_valid;
      dec_rsp_err <= collect_valid && collect_err;
    end
  end

  always_ff @(posedge clk) begin
    dec_rsp_data <= (collect_valid && !collect_err) ? expanded : 128'd0;
  end

  assign error_event = dec_rsp_valid && dec_rsp_err;

endmodule
