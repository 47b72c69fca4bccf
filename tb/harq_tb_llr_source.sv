// Demapper side of one codeword stream
module harq_tb_llr_source #(
  parameter int CW = 0
) (
  input  logic        clk,
  input  logic        ready,
  output logic        valid,
  output logic        hdr,
  output logic        last,
  output logic [63:0] data
);

  import harq_tb_pkg::*;

  logic [31:0] state;
  bit active;
  bit sending_header;
  int beat;
  int gap;
  llr_job_t job;
  bit job_short;
  int shorts_before;
  bit fired;

  int window_valid;
  int window_count;
  bit valid_history [16];
  bit fire_history [16];

  initial begin
    valid = 0;
    hdr = 0;
    last = 0;
    data = '0;
    active = 0;
    accept_min16[CW] = 16;
    accept_windows[CW] = 0;
  end

  // Transfers and the 16-cycle acceptance window
  always @(posedge clk) begin
    fired = valid && ready;
    if (fired && hdr)
      header_taken(CW);
    else if (fired)
      llr_beat_taken(CW, beat, last);
    for (int i = 15; i > 0; i--) begin
      valid_history[i] = valid_history[i-1];
      fire_history[i] = fire_history[i-1];
    end
    valid_history[0] = valid;
    fire_history[0] = fired;
    llr_valid_cycles[CW] += int'(valid);
    llr_transfers[CW] += int'(fired);
    window_valid = 0;
    window_count = 0;
    for (int i = 0; i < 16; i++) begin
      window_valid += int'(valid_history[i]);
      window_count += int'(fire_history[i]);
    end
    if (window_valid == 16) begin
      accept_windows[CW]++;
      if (verbose && window_count < 15)
        $display("harq_tb: cw %0d accepted %0d in the 16 cycles to %0d", CW, window_count, cycle);
      if (window_count < accept_min16[CW])
        accept_min16[CW] = window_count;
    end
  end

  function automatic logic [63:0] next_beat();
    logic [63:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      state = xorshift(state);
      word[8*lane +: 8] = state[31:24];
    end
    return word;
  endfunction

  always @(negedge clk) begin
    if (llr_abort[CW]) begin
      llr_abort[CW] = 0;
      fired = 0;
      active = 0;
      valid = 0;
      hdr = 0;
      last = 0;
    end
    if (fired) begin
      fired = 0;
      if (sending_header) begin
        sending_header = 0;
        beat = 0;
        gap = job.gap_before;
        if (stream_open[CW]) begin
          stream_open[CW] = 0;
          short_discount[CW]--;
        end
      end else begin
        beat++;
        llr_beats_sent[CW]++;
      end
      valid = 0;
      hdr = 0;
      last = 0;
      if (!sending_header && beat >= job.beats) begin
        active = 0;
        llr_jobs_done[CW]++;
        if (job_short && job.last_at_end == 0) begin
          stream_open[CW] = 1;
          short_discount[CW]++;
        end
      end
    end

    if (!active && llr_jobs[CW].size() > 0) begin
      job = llr_jobs[CW].pop_front();
      shorts_before = short_count[CW];
      void'(expect_tb(CW, job.hdr, job.seed, 8 * job.beats, job.serial));
      job_short = short_count[CW] != shorts_before;
      active = 1;
      sending_header = 1;
      state = job.seed;
      gap = 0;
      beat = 0;
    end

    if (active && !valid && !(llr_pause_beat[CW] >= 0 && !sending_header && beat >= llr_pause_beat[CW])) begin
      if (gap > 0)
        gap--;
      else if (llr_gap_pct[CW] == 0 || ($urandom % 100) >= llr_gap_pct[CW]) begin
        valid = 1;
        if (sending_header) begin
          hdr = 1;
          data = job.hdr;
        end else begin
          data = next_beat();
          last = (job.last_at_end != 0) && (beat == job.beats - 1);
        end
      end
    end
  end

endmodule
