// East end of the decoder read path: registers 1, 9 and 10 of the ten from
// the request ports to the response ports. Registers 2 and 8 are in the
// mid-spine stage, 3 to 6 inside the slice and 7 in the column stage.
module top_read
  import harq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,
  input  logic [55:0]                  level,

  input  logic                         dec_req_valid,
  output logic                         dec_req_ready,
  input  logic [2:0]                   dec_req_slice,
  input  logic [ADDR_W-1:0]            dec_req_addr,
  input  logic                         dec_req_last,

  output logic                         request_valid,
  output logic [2:0]                   request_slice,
  output logic [ADDR_W-1:0]            request_addr,
  output logic                         request_last,
  input  logic                         spine_valid,
  input  logic                         spine_err,
  input  logic [63:0]                  spine_data,

  output logic                         dec_rsp_valid,
  output logic                         dec_rsp_err,
  output logic [127:0]                 dec_rsp_data,
  output logic                         error_event
);

  // Requests are taken in every cycle out of reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      dec_req_ready <= 1'b0;
    end else begin
      dec_req_ready <= 1'b1;
    end
  end

  // 1: east request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= dec_req_valid && dec_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_slice <= dec_req_slice;
    request_addr <= dec_req_addr;
    request_last <= dec_req_last;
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
  // The levels are quasi-static and come from the configuration unit in the
  // west, so a local copy keeps that wire out of the decompressors' path.
  // The copy and the response register hold the complement, so that the
  // flops' inverted outputs need no inverter on every bit.
  logic [127:0] expanded;
  logic [55:0]  level_inverted;
  logic [55:0]  level_q;
  logic [127:0] response_inverted;

  always_ff @(posedge clk) begin
    level_inverted <= ~level;
  end

  assign level_q = ~level_inverted;

  for (genvar i = 0; i < WORD_LLRS; i++) begin : g_lane
    logic [3:0] code;
    logic [6:0] magnitude;

    assign code = collect_data[4*i +: 4];
    assign magnitude = level_q[7*code[2:0] +: 7];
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
    response_inverted <= (collect_valid && !collect_err) ? ~expanded : '1;
  end

  assign dec_rsp_data = ~response_inverted;

  assign error_event = dec_rsp_valid && dec_rsp_err;

endmodule
