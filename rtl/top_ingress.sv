// West-edge skid buffer, ingress FIFO and header parser of one codeword
module top_ingress
  import harq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              pace,

  input  logic              llr_valid,
  output logic              llr_ready,
  input  logic              llr_hdr,
  input  logic              llr_last,
  input  logic [63:0]       llr_data,

  input  logic              lbrm_enable,
  input  logic [TBS_W-1:0]  lbrm_tbs,
  input  logic [TBS_W:0]    lbrm_limit,

  output logic              head_valid,
  output logic              head_header,
  output logic              head_last,
  output logic [63:0]       head_data,
  input  logic              head_pop,

  output logic              parse_valid,
  output logic              parse_reject,
  output logic              parse_ndi,
  output logic [PROC_W-1:0] parse_proc,
  output logic              parse_bg,
  output logic [3:0]        parse_qm,
  output logic [8:0]        parse_blocks,
  output logic [8:0]        parse_short_blocks,
  output logic [E_W-1:0]    parse_e_short,
  output logic [5:0]        parse_symbol_bits,
  output logic [NCB_W-1:0]  parse_k0,
  output logic [NCB_W-1:0]  parse_ncb,
  output logic [ZC_W-1:0]   parse_zc,
  output logic [K_W-1:0]    parse_k,
  output logic [FILL_W-1:0] parse_fill,
  output logic [NCB_W-1:0]  parse_fill_start,
  output logic [FILL_W-1:0] parse_fill_len,
  input  logic              parse_take,
  input  logic [15:0]       invalidate_lost,
  output logic              header_open,
  output logic              reject_event
);

  logic        skid_valid;
  logic [109:0] skid_data;
  logic        fifo_full;
  logic        parse_idle;
  logic        push;
  logic [3:0]  pace_count;
  logic        allow;
  logic        header_ndi;
  logic [5:0]  headers;

  // Pacing: one cycle in sixteen without ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_count <= '0;
    end else begin
      pace_count <= pace_count + 1'b1;
    end
  end

  assign allow = enable && !(pace && pace_count == 4'd14);

  // West edge
  // Each beat takes CTRL and TBS_LBRM with it, so a header that waits here
  // for the parser keeps the values that the core held when it was accepted.
  top_stage #(.WIDTH(110)) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .allow(allow),
    .in_valid(llr_valid),
    .in_ready(llr_ready),
    .in_data({lbrm_limit, lbrm_enable, lbrm_tbs, llr_hdr, llr_last, llr_data}),
    .out_valid(skid_valid),
    .out_ready(push),
    .out_data(skid_data)
  );

  // A header enters only when the parser is free, so it starts at the FIFO input
  assign push = skid_valid && !fifo_full && (!skid_data[65] || parse_idle);

  top_fifo #(.WIDTH(66), .DEPTH(26)) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(skid_data[65:0]),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_data({head_header, head_last, head_data}),
    .full(fifo_full)
  );

  top_parse u_parse (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(push && skid_data[65]),
    .header(skid_data[63:0]),
    .lbrm_enable(skid_data[87]),
    .lbrm_tbs(skid_data[86:66]),
    .lbrm_limit(skid_data[109:88]),
    .take(parse_take),
    .idle(parse_idle),
    .result_valid(parse_valid),
    .reject(parse_reject),
    .ndi(header_ndi),
    .proc(parse_proc),
    .bg(parse_bg),
    .qm(parse_qm),
    .blocks(parse_blocks),
    .short_blocks(parse_short_blocks),
    .e_short(parse_e_short),
    .symbol_bits(parse_symbol_bits),
    .k0(parse_k0),
    .ncb(parse_ncb),
    .zc(parse_zc),
    .k(parse_k),
    .fill(parse_fill),
    .fill_start(parse_fill_start),
    .fill_len(parse_fill_len)
  );

  assign reject_event = parse_take && parse_reject;

  // Headers accepted at the port and not yet taken by the splitter
  // A core reset in this window loses the header's invalidate before the
  // load path has seen its process, so the reset then counts every process
  // of the codeword as owed one. A header accepted at the port is counted a
  // cycle later, from a register, so that the count's carry chain is no
  // part of the port's input path: that path was the worst at sign-off of
  // top-38 (+0.6 ps) and in the flow's timing of top-42 (-38 ps). The window
  // then holds the count and that register, so header_open is unchanged.
  logic header_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_taken <= 1'b0;
      headers <= '0;
    end else begin
      header_taken <= llr_valid && llr_ready && llr_hdr;
      headers <= headers + 6'(header_taken) - 6'(parse_take);
    end
  end

  assign header_open = headers != '0 || header_taken;

  // A process whose invalidate a core reset cut off takes its next header as
  // new data, so its older soft bits are never loaded for that data.
  assign parse_ndi = header_ndi || invalidate_lost[parse_proc];

endmodule
