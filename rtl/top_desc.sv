// Code block descriptor port: one descriptor for each slice that became done,
// none for a slice that was released before its turn
module top_desc
  import harq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,
  input  logic                            head_valid,
  input  logic [2:0]                      head_slice,
  input  logic                            head_stale,
  output logic                            head_pop,
  input  logic                            entering,
  input  logic [2:0]                      entering_slice,

  input  logic [SLICES-1:0]               table_cw,
  input  logic [SLICES-1:0][PROC_W-1:0]   table_proc,
  input  logic [SLICES-1:0][BLOCK_W-1:0]  table_block,
  input  logic [SLICES-1:0]               table_last,
  input  logic [SLICES-1:0]               table_bg,
  input  logic [SLICES-1:0][ZC_W-1:0]     table_zc,
  input  logic [SLICES-1:0][K_W-1:0]      table_k,
  input  logic [SLICES-1:0][FILL_W-1:0]   table_fill,
  input  logic [SLICES-1:0][NCB_W-1:0]    table_ncb,
  input  logic [SLICES-1:0]               done,
  input  logic [SLICES-1:0]               err,
  input  logic [SLICES-1:0][ADDR_W-1:0]   span_first,
  input  logic [SLICES-1:0][COUNT_W-1:0]  span_count,

  output logic                            dec_cb_valid,
  input  logic                            dec_cb_ready,
  output logic [2:0]                      dec_cb_slice,
  output logic                            dec_cb_cw,
  output logic [PROC_W-1:0]               dec_cb_proc,
  output logic [BLOCK_W-1:0]              dec_cb_block,
  output logic                            dec_cb_last,
  output logic                            dec_cb_err,
  output logic                            dec_cb_bg,
  output logic [ZC_W-1:0]                 dec_cb_zc,
  output logic [K_W-1:0]                  dec_cb_k,
  output logic [FILL_W-1:0]               dec_cb_fill,
  output logic [NCB_W-1:0]                dec_cb_ncb,
  output logic [ADDR_W-1:0]               dec_cb_span_first,
  output logic [COUNT_W-1:0]              dec_cb_span_count
);

  // The span is taken from the slice's pins a cycle ahead, so the port
  // register is loaded from flops near the middle of the top. While no
  // descriptor waits, the slice that enters the order is taken, since it is
  // the next head.
  logic [ADDR_W-1:0]  first_q;
  logic [COUNT_W-1:0] count_q;
  logic [2:0]         capture_slice;
  logic               selected;
  logic               load;

  assign capture_slice = head_valid ? head_slice : entering_slice;

  always_ff @(posedge clk) begin
    first_q <= span_first[capture_slice];
    count_q <= span_count[capture_slice];
  end

  // selected: first_q and count_q hold the head's span
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= head_valid ? !head_pop : entering;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      dec_cb_valid <= 1'b0;
      dec_cb_last <= 1'b0;
      dec_cb_err <= 1'b0;
    end else begin
      if (dec_cb_valid && dec_cb_ready) begin
        dec_cb_valid <= 1'b0;
        dec_cb_last <= 1'b0;
        dec_cb_err <= 1'b0;
      end else if (load) begin
        dec_cb_valid <= 1'b1;
        dec_cb_last <= table_last[head_slice];
        dec_cb_err <= err[head_slice];
      end
    end
  end

  // The flags are port registers of their own, low while no descriptor is offered.
  // done is taken a cycle late, from a register next to the port.
  logic [SLICES-1:0] done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= done;
    end
  end

  // A slice released in its first done cycle is popped a cycle later with
  // done low, so both samples of done must hold for a descriptor
  assign head_pop = head_valid && !dec_cb_valid && selected;
  assign load = head_pop && !head_stale && done_q[head_slice] && done[head_slice];

  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(load),
    .test_en(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    dec_cb_slice <= head_slice;
    dec_cb_cw <= table_cw[head_slice];
    dec_cb_proc <= table_proc[head_slice];
    dec_cb_block <= table_block[head_slice];
    dec_cb_bg <= table_bg[head_slice];
    dec_cb_zc <= table_zc[head_slice];
    dec_cb_k <= table_k[head_slice];
    dec_cb_fill <= table_fill[head_slice];
    dec_cb_ncb <= table_ncb[head_slice];
    dec_cb_span_first <= first_q;
    dec_cb_span_count <= count_q;
  end

endmodule
