// Core side of the settings crossing, the status counters and the snapshot
// that returns to the APB side
module top_cfg
  import harq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              apb_reset_n,

  input  logic              request,
  output logic              acknowledge,
  input  logic [134:0]      held,

  output logic              configured,
  output logic              lbrm_enable,
  output logic [TBS_W-1:0]  lbrm_tbs,
  output logic [TBS_W:0]    lbrm_limit,
  output logic [48:0]       thresh,
  output logic [55:0]       level,
  output logic [SLICES-1:0] release_slices,

  input  logic [SLICES-1:0] free,
  input  logic [SLICES-1:0] done,
  input  logic [SLICES-1:0] busy,
  input  logic [1:0]        reject_event,
  input  logic [1:0]        short_event,
  input  logic [1:0]        long_event,
  input  logic [1:0]        stale_event,
  input  logic [2:0]        stale_dropped,
  input  logic              error_event,
  output logic [151:0]      status
);

  logic       request_sync;
  logic       apb_running;
  logic [4:0] wake;
  logic       take;
  logic       settings_clk;
  logic       status_clk;

  sync_2ff u_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // Hold-off after a core reset
  // The reset can clear an acknowledge that the APB half has already caught,
  // and that half then samples the status up to 2 pclk edges later. We
  // therefore take no request for 16 cycles after the reset ends, so the
  // snapshot cannot change during that sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= '0;
    end else if (!wake[4]) begin
      wake <= wake + 1'b1;
    end
  end

  // The APB reset input, synchronized here as well. The APB half's registers
  // are unknown until its own synchronizer has asserted its reset, 2 to 3 pclk
  // cycles after preset_n falls, which can be later than the hold-off above
  // ends when both resets fall together. The core takes no request while
  // preset_n is low, so it never takes settings from an APB half that has not
  // been reset; by the time this copy sees preset_n high, the APB half is
  // still in reset for at least 2 pclk cycles and its request is low.
  sync_2ff u_apb_running (
    .clk(clk),
    .rst_n(1'b1),
    .d(apb_reset_n),
    .q(apb_running)
  );

  assign take = request_sync && !acknowledge && wake[4] && apb_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      configured <= 1'b0;
      release_slices <= '0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
        configured <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      release_slices <= take ? held[134:127] : '0;
    end
  end

  // Settings, sampled only once the request is seen through the synchronizer
  clock_gate u_settings_gate (
    .clk(clk),
    .enable(take || !rst_n),
    .test_en(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      lbrm_enable <= 1'b0;
      lbrm_tbs <= '0;
      thresh <= THRESH_RESET;
      level <= LEVEL_RESET;
    end else begin
      lbrm_enable <= held[0];
      lbrm_tbs <= held[21:1];
      thresh <= held[70:22];
      level <= held[126:71];
    end
  end

  // floor(3 TBS_LBRM / 2), the dividend of Nref
  always_ff @(posedge clk) begin
    lbrm_limit <= (TBS_W + 1)'(({1'b0, lbrm_tbs, 1'b0} + {2'b0, lbrm_tbs}) >> 1);
  end

  // Saturating counters, cleared at a core reset
  logic [1:0][15:0] rejects;
  logic [1:0][15:0] shorts;
  logic [1:0][15:0] longs;
  logic [15:0]      stales;
  logic [15:0]      errors;
  logic [15:0]      stale_count;

  // Stale load beats of the load unit and those that the column stages drop
  assign stale_count = 16'(stale_event) + 16'(stale_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejects <= '0;
      shorts <= '0;
      longs <= '0;
      stales <= '0;
      errors <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (reject_event[n] && rejects[n] != 16'hFFFF) begin
          rejects[n] <= rejects[n] + 1'b1;
        end
        if (short_event[n] && shorts[n] != 16'hFFFF) begin
          shorts[n] <= shorts[n] + 1'b1;
        end
        if (long_event[n] && longs[n] != 16'hFFFF) begin
          longs[n] <= longs[n] + 1'b1;
        end
      end
      if (stales > 16'hFFFF - stale_count) begin
        stales <= 16'hFFFF;
      end else begin
        stales <= stales + stale_count;
      end
      if (error_event && errors != 16'hFFFF) begin
        errors <= errors + 1'b1;
      end
    end
  end

  // Snapshot, held from the acknowledge until the next request
  clock_gate u_status_gate (
    .clk(clk),
    .enable(take),
    .test_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status <= {errors, stales, longs, shorts, rejects, busy, done, free};
  end

endmodule
