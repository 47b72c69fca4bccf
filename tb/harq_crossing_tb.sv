`timescale 1ns/1ps

// Status crossing of harq_buffer across a core reset alone, checked inside the design
module harq_crossing_tb;

  import harq_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam real PCLK_NS = 10.0;

  // Every crossing path may take up to one clk period (the constraint's maximum delay, with no minimum), and a flop
  // that samples within the aperture of an edge may settle either way
  localparam real SKEW_NS = 0.943;
  localparam real APERTURE_NS = 0.1;
  localparam int REFRESH_PCLK = 16;

  real period_ns;
  real pclk_phase_ns;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic preset_n = 0;
  int unsigned errors;
  int unsigned rounds;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pclk_phase_ns = real'($urandom % 10000) / 1000.0;
    #(pclk_phase_ns);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle++;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, msg);
  endfunction

  // Design, idle at every port but the resets
  logic        llr0_ready, llr1_ready;
  logic        load_req_valid, load_ready;
  logic [13:0] load_req_tag;
  logic        dec_req_ready, dec_rsp_valid, dec_rsp_err;
  logic [127:0] dec_rsp_data;
  logic        dec_cb_valid, dec_cb_cw, dec_cb_last, dec_cb_err, dec_cb_bg;
  logic [2:0]  dec_cb_slice;
  logic [3:0]  dec_cb_proc;
  logic [7:0]  dec_cb_block;
  logic [8:0]  dec_cb_zc;
  logic [13:0] dec_cb_k, dec_cb_fill;
  logic [14:0] dec_cb_ncb;
  logic [10:0] dec_cb_span_first;
  logic [11:0] dec_cb_span_count;
  logic        drain_valid, drain_last, drain_inval, drain_cw, drain_ndi;
  logic [3:0]  drain_proc;
  logic [7:0]  drain_block;
  logic [10:0] drain_addr, drain_span_first;
  logic [11:0] drain_span_count;
  logic [63:0] drain_data;
  logic [31:0] apb_rdata;
  logic        apb_ready, apb_slverr;
  logic [SCAN_PORTS-1:0] scan_out;

  harq_buffer dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .preset_n(preset_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out),
    .llr0_valid(1'b0), .llr0_ready(llr0_ready), .llr0_hdr(1'b0), .llr0_last(1'b0), .llr0_data('0),
    .llr1_valid(1'b0), .llr1_ready(llr1_ready), .llr1_hdr(1'b0), .llr1_last(1'b0), .llr1_data('0),
    .load_req_valid(load_req_valid), .load_req_ready(1'b1), .load_req_tag(load_req_tag),
    .load_valid(1'b0), .load_ready(load_ready), .load_last(1'b0), .load_empty(1'b0),
    .load_data('0), .load_addr('0), .load_tag('0),
    .dec_req_valid(1'b0), .dec_req_ready(dec_req_ready), .dec_req_slice('0),
    .dec_req_addr('0), .dec_req_last(1'b0),
    .dec_rsp_valid(dec_rsp_valid), .dec_rsp_err(dec_rsp_err), .dec_rsp_data(dec_rsp_data),
    .dec_cb_valid(dec_cb_valid), .dec_cb_ready(1'b1), .dec_cb_slice(dec_cb_slice),
    .dec_cb_cw(dec_cb_cw), .dec_cb_proc(dec_cb_proc), .dec_cb_block(dec_cb_block),
    .dec_cb_last(dec_cb_last), .dec_cb_err(dec_cb_err), .dec_cb_bg(dec_cb_bg), .dec_cb_zc(dec_cb_zc),
    .dec_cb_k(dec_cb_k), .dec_cb_fill(dec_cb_fill), .dec_cb_ncb(dec_cb_ncb),
    .dec_cb_span_first(dec_cb_span_first), .dec_cb_span_count(dec_cb_span_count),
    .drain_valid(drain_valid), .drain_ready(1'b1), .drain_last(drain_last),
    .drain_inval(drain_inval), .drain_cw(drain_cw), .drain_proc(drain_proc), .drain_block(drain_block),
    .drain_ndi(drain_ndi), .drain_addr(drain_addr), .drain_span_first(drain_span_first),
    .drain_span_count(drain_span_count), .drain_data(drain_data),
    .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_addr('0),
    .apb_wdata('0), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr)
  );

  // Snapshot loads of the core half
  realtime load_time [$];

  always @(dut.u_cfg.status)
    load_time.push_back($realtime);

  // Each APB capture takes every status bit as it stood at some time from SKEW_NS before the edge to the edge, so a
  // load in that window (widened by the aperture) can give a mix of two snapshots
  always @(posedge pclk) begin
    realtime capture;
    bit settle;
    capture = $realtime;
    settle = dut.u_apb.settle === 1'b1 && dut.u_apb.rst_n === 1'b1;
    #(APERTURE_NS);
    if (settle)
      foreach (load_time[i])
        if (load_time[i] >= capture - SKEW_NS - APERTURE_NS && load_time[i] <= capture + APERTURE_NS)
          fail($sformatf("the APB half captures the status at %0.3f ns, while the core loads it at %0.3f ns (round %0d)",
                         capture, load_time[i], rounds));
    while (load_time.size() > 0 && load_time[0] < capture - 2.0 * PCLK_NS)
      void'(load_time.pop_front());
  end

  // Core reset margin. The reset clears an acknowledge that the APB half may already have caught. Seen up to
  // SKEW_NS late, that acknowledge can still be caught at the last pclk edge before it arrives, and the status is
  // captured two edges later. The core must not load a new snapshot before then, at any phase of pclk.
  localparam real MARGIN_NS = 2.0 * PCLK_NS + SKEW_NS + 2.0 * APERTURE_NS;

  realtime clear_time;
  realtime reset_end;
  bit clear_pending;
  real margin_min = 1.0e9;

  always @(negedge dut.u_cfg.acknowledge)
    if (rounds > 0 && (rst_n === 1'b0 || $realtime - reset_end < 10.0 * period_ns)) begin
      clear_time = $realtime;
      clear_pending = 1;
    end

  always @(dut.u_cfg.status)
    if (rst_n === 1'b1 && clear_pending) begin
      real margin;
      margin = $realtime - clear_time;
      clear_pending = 0;
      if (margin < margin_min)
        margin_min = margin;
      if (margin <= MARGIN_NS)
        fail($sformatf("the core loads a new status %0.3f ns after the reset cleared its acknowledge and %0.3f ns after the reset ended, while the APB half may capture up to %0.3f ns after the clear (round %0d)",
                       margin, $realtime - reset_end, MARGIN_NS, rounds));
    end

  // Refresh. REFRESH_PCLK cycles after the reset ends the APB copy must hold the snapshot taken after the reset.
  // The slices are still clearing then and the counters are idle, so that snapshot does not move.
  always @(posedge rst_n) begin
    reset_end = $realtime;
    if (rounds > 0) begin
      #(REFRESH_PCLK * PCLK_NS + SKEW_NS);
      if (dut.u_apb.status !== dut.u_cfg.status)
        fail($sformatf("%0d pclk cycles after the core reset the APB half holds status %h, the core %h (round %0d)",
                       REFRESH_PCLK, dut.u_apb.status[23:0], dut.u_cfg.status[23:0], rounds));
    end
  end

  // A core reset alone, from 0 to 11 clk cycles after the core half takes a request, so that its acknowledge
  // falls at every phase of pclk, at 16 and at 19 cycles. The slices are free again before each round, so the
  // snapshot taken after the reset differs from the one before it.
  initial begin
    int lengths [2] = '{CORE_RESET_CYCLES, CORE_RESET_CYCLES + 3};
    fork
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        preset_n = 1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
      end
    join
    repeat (300) @(posedge clk);

    foreach (lengths[l])
      for (int delay = 0; delay < 12; delay++) begin
        rounds++;
        @(posedge dut.u_cfg.acknowledge);
        repeat (delay) @(negedge clk);
        @(negedge clk);
        rst_n = 0;
        repeat (lengths[l]) @(negedge clk);
        rst_n = 1;
        repeat (300) @(posedge clk);
      end

    repeat (50) @(posedge clk);
    $display("harq_crossing_tb: %0d core resets, pclk phase %0.3f ns, shortest margin %0.3f ns against %0.3f ns",
             rounds, pclk_phase_ns, margin_min, MARGIN_NS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    wait (cycle >= 40000);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
