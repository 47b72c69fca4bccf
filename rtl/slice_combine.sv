// Bank read-modify-write pipeline with the shared combiner. We take one entry
// a cycle from the bank queue heads, round-robin, or a load slot when no head
// can go, so that a full-rate load cannot starve the rows, and fetch its word
// in the next cycle. The word is read, combined and written back WRITE_DELAY
// cycles after issue, and a full new-data word without wrap is written without
// a read. A load slot is held back at a bank that the load path has reserved
// for a direct write. Below 16 lanes a word takes a second pass only when its
// mask has lanes in both halves and it adds to soft bits already in the word.
// A row word over positions that no LLR or prior word has reached is merged
// into the word read, and a prior word uses lanes of its own for its upper
// half, so both take one pass.
module slice_combine #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 flush,
  input  logic                 scan_en,
  input  logic [55:0]          level,
  input  logic [48:0]          thresh,
  input  logic [7:0]           head_valid,
  input  logic [7:0][12:0]     head,
  input  logic [7:0]           head_behind,
  output logic [7:0]           pop,
  input  logic [7:0][63:0]     row_codes,
  input  logic [7:0][15:0]     row_mask,
  output logic [7:0]           row_take,
  input  logic [63:0]          spare_codes,
  input  logic [15:0]          spare_mask,
  output logic                 spare_take,
  input  logic [1:0]           slot_valid,
  input  logic [1:0]           slot_hold,
  input  logic [1:0][10:0]     slot_addr,
  input  logic [1:0][2:0]      slot_bank,
  input  logic [1:0][63:0]     slot_data,
  output logic [1:0]           slot_take,
  input  logic [7:0]           reserve,
  input  logic                 fresh_ok,
  input  logic [10:0]          nwords,
  input  logic                 load_seen,
  input  logic [10:0]          load_first,
  input  logic [10:0]          load_reach,
  output logic [7:0]           write_now,
  input  logic                 clear_active,
  input  logic [7:0]           clear_addr,
  input  logic [63:0]          prior_word,
  output logic                 prior_capture,
  output logic [2:0]           prior_bank,
  output logic [7:0]           cmd_enable,
  output logic [7:0]           cmd_write,
  output logic [7:0][7:0]      cmd_addr,
  output logic [63:0]          write_data,
  output logic                 tail,
  output logic                 idle
);

  localparam int WRITE_DELAY = (LANES == 16) ? 5 : 6;
  localparam int STAGES = WRITE_DELAY - 1;
  localparam int PASS_LANES = (LANES == 16) ? 16 : 16 - LANES;

  typedef struct packed {
    logic        combine;
    logic [2:0]  bank;
    logic [7:0]  bank_addr;
    logic [63:0] data;
    logic [15:0] mask;
  } op_t;

  logic [STAGES:1]  stage_valid;
  logic [STAGES:2]  later_valid;
  op_t [STAGES:1]   stage;
  logic [7:0]       eligible;
  logic [1:0]       slot_eligible;
  logic             pick_valid;
  logic             pick_combine;
  logic [2:0]       pick_bank;
  logic [7:0]       pick_bank_addr;
  logic             pick_load;
  logic             pick_spare;
  logic [2:0]       pick_index;
  logic [12:0]      word;
  logic [7:0]       grant;
  logic [2:0]       grant_index;
  logic             granted;
  logic [1:0]       slot_grant;
  logic             picked;
  logic [7:0]       issue_hit;
  logic [2:0]       issue_bank;
  logic [2:0]       pointer;
  op_t              issue;
  logic             combiner_busy;
  logic             issue_split;
  logic [7:0]       head_fresh;
  logic [STAGES:1]  stage_merge;
  logic [STAGES:1]  stage_whole;

  // Hazards against the ops in flight
  // Below 16 lanes an op with changed lanes in both halves holds the lanes for
  // its second pass in the cycle after the first.
  function automatic logic both_halves(input logic [15:0] mask);
    return ((mask & 16'((17'd1 << LANES) - 17'd1)) != 16'd0) && ((mask >> LANES) != 16'd0);
  endfunction

  function automatic logic high_only(input logic [15:0] mask);
    return (mask & 16'((17'd1 << LANES) - 17'd1)) == 16'd0;
  endfunction

  assign issue_split = both_halves(stage[1].mask);

  always_comb begin
    combiner_busy = (LANES != 16) && stage_valid[1] && stage[1].combine && issue_split && !stage_merge[1]
                    && !stage_whole[1];
    for (int bank = 0; bank < 8; bank++) begin
      logic hazard;
      hazard = combiner_busy;
      if (stage_valid[STAGES] && stage[STAGES].bank == 3'(bank)) begin
        hazard = 1'b1;
      end
      for (int k = 1; k <= STAGES; k++) begin
        if (stage_valid[k] && stage[k].bank == 3'(bank) && stage[k].bank_addr == head[bank][7:0]) begin
          hazard = 1'b1;
        end
      end
      eligible[bank] = head_valid[bank] && (head[bank][12] || !hazard);
    end
    for (int slot = 0; slot < 2; slot++) begin
      logic hazard;
      hazard = combiner_busy || reserve[slot_bank[slot]];
      if (stage_valid[STAGES] && stage[STAGES].bank == slot_bank[slot]) begin
        hazard = 1'b1;
      end
      for (int k = 1; k <= STAGES; k++) begin
        if (stage_valid[k] && stage[k].bank == slot_bank[slot] && stage[k].bank_addr == slot_addr[slot][10:3]) begin
          hazard = 1'b1;
        end
      end
      // Below 16 lanes a slot keeps off a bank whose queue holds a word and
      // off a word that a row has still to issue, since its write-back would
      // hold those words back
      if (LANES != 16 && (head_valid[slot_bank[slot]] || slot_hold[slot])) begin
        hazard = 1'b1;
      end
      slot_eligible[slot] = slot_valid[slot] && !hazard;
    end
  end

  // Round-robin over the banks
  // Below 16 lanes a write-back comes a cycle later, and a second word for the
  // same address waits for it, so a bank whose queue holds a word behind its
  // head goes first.
  logic [7:0] preferred;

  assign preferred = (LANES != 16 && |(eligible & head_behind)) ? (eligible & head_behind) : eligible;

  always_comb begin
    grant = 8'd0;
    grant_index = 3'd0;
    granted = 1'b0;
    for (int i = 0; i < 8; i++) begin
      logic [2:0] bank;
      bank = pointer + 3'(i);
      if (preferred[bank] && !granted) begin
        grant[bank] = 1'b1;
        grant_index = bank;
        granted = 1'b1;
      end
    end
  end

  assign pop = grant;

  // A slot goes when no queue head can
  assign slot_grant[0] = !(|eligible) && slot_eligible[0];
  assign slot_grant[1] = !(|eligible) && !slot_eligible[0] && slot_eligible[1];
  assign slot_take = slot_grant;
  assign picked = granted || (|slot_grant);

  always_comb begin
    word = '0;
    issue_hit = grant;
    issue_bank = grant_index;
    for (int bank = 0; bank < 8; bank++) begin
      if (grant[bank]) begin
        word = word | head[bank];
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_grant[slot]) begin
        word = {1'b0, 1'b1, 2'b00, 1'(slot), slot_addr[slot][10:3]};
        issue_hit = 8'd1 << slot_bank[slot];
        issue_bank = slot_bank[slot];
      end
    end
    for (int row = 0; row < 8; row++) begin
      row_take[row] = granted && !word[11] && word[10:8] == 3'(row);
    end
    spare_take = granted && word[11] && word[9];
  end

  // Entry taken in the issue cycle, word fetched in the next
  always_ff @(posedge clk) begin
    if (picked) begin
      pick_combine <= !word[12];
      pick_bank <= issue_bank;
      pick_bank_addr <= word[7:0];
      pick_load <= word[11] && !word[9];
      pick_spare <= word[11] && word[9];
      pick_index <= word[10:8];
    end
  end

  always_comb begin
    issue.combine = pick_combine;
    issue.bank = pick_bank;
    issue.bank_addr = pick_bank_addr;
    if (pick_load) begin
      issue.data = slot_data[pick_index[0]];
      issue.mask = 16'hffff;
    end else if (pick_spare) begin
      issue.data = spare_codes;
      issue.mask = spare_mask;
    end else begin
      issue.data = row_codes[pick_index];
      issue.mask = row_mask[pick_index];
    end
  end

  assign stage_valid = {later_valid, pick_valid};
  assign stage[1] = issue;

  // Op pipeline
  for (genvar k = 2; k <= STAGES; k++) begin : g_stage
    logic stage_clk;
    logic load;
    op_t  held;
    op_t  incoming;

    assign load = stage_valid[k-1];
    assign incoming = stage[k-1];

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(load),
      .test_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= incoming;
    end

    assign stage[k] = held;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      pick_valid <= 1'b0;
      later_valid <= '0;
      pointer <= 3'd0;
    end else begin
      pick_valid <= picked;
      later_valid <= stage_valid[STAGES-1:1];
      if (granted) begin
        pointer <= grant_index + 3'd1;
      end
    end
  end

  // Banks whose write-back command is registered in this cycle
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_now[bank] = stage_valid[STAGES] && stage[STAGES].bank == 3'(bank);
    end
  end

  // Prior word of the op in stage 2 is captured behind the bank mux
  assign prior_capture = stage_valid[2] && stage[2].combine;
  assign prior_bank = stage[2].bank;

  // First combine step
  logic                      pass_valid;
  logic                      pass_second;
  logic [LANES-1:0][3:0]     pass_prior;
  logic [LANES-1:0][3:0]     pass_update;
  logic [LANES-1:0]          pass_change;
  logic [LANES-1:0]          lane_keep;
  logic [LANES-1:0]          lane_negative;
  logic [LANES-1:0][6:0]     lane_magnitude;
  logic [LANES-1:0]          sum_keep;
  logic [LANES-1:0]          sum_negative;
  logic [LANES-1:0][6:0]     sum_magnitude;
  logic [LANES-1:0][3:0]     result;
  logic                      sum_clk;

  always_comb begin
    pass_valid = stage_valid[3] && stage[3].combine;
    pass_second = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      pass_prior[lane] = prior_word[4*lane +: 4];
      pass_update[lane] = stage[3].data[4*lane +: 4];
      pass_change[lane] = stage[3].mask[lane];
    end
    // A merged word passes the lanes unchanged, with its own codes in the
    // masked lanes
    if (LANES != 16 && stage_merge[3]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (stage[3].mask[lane]) begin
          pass_prior[lane] = stage[3].data[4*lane +: 4];
        end
        pass_change[lane] = 1'b0;
      end
    end else if (LANES != 16 && high_only(stage[3].mask)) begin
      // A word with changes in the high lanes alone takes them in its one pass
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < PASS_LANES) begin
          pass_prior[lane] = prior_word[4*(lane+LANES) +: 4];
          pass_update[lane] = stage[3].data[4*(lane+LANES) +: 4];
          pass_change[lane] = stage[3].mask[lane+LANES];
        end else begin
          pass_prior[lane] = 4'd0;
          pass_update[lane] = 4'd0;
          pass_change[lane] = 1'b0;
        end
      end
    end
    // At full width a word written without a read passes the lanes unmasked
    // as if it were the prior word, so that the write stage needs no copy of
    // the data.
    if (LANES == 16 && stage_valid[3] && !stage[3].combine) begin
      pass_valid = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        pass_prior[lane] = stage[3].data[4*lane +: 4];
        pass_change[lane] = 1'b0;
      end
    end
    if (LANES != 16 && !pass_valid && stage_valid[4] && stage[4].combine && both_halves(stage[4].mask)
        && !stage_merge[4] && !stage_whole[4]) begin
      pass_valid = 1'b1;
      pass_second = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < PASS_LANES) begin
          pass_prior[lane] = prior_word[4*(lane+LANES) +: 4];
          pass_update[lane] = stage[4].data[4*(lane+LANES) +: 4];
          pass_change[lane] = stage[4].mask[lane+LANES];
        end else begin
          pass_prior[lane] = 4'd0;
          pass_update[lane] = 4'd0;
          pass_change[lane] = 1'b0;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    slice_combine_lane u_lane (
      .level(level),
      .prior(pass_prior[lane]),
      .update(pass_update[lane]),
      .change(pass_change[lane]),
      .keep(lane_keep[lane]),
      .negative(lane_negative[lane]),
      .magnitude(lane_magnitude[lane])
    );

    // Second combine step: requantize
    logic [2:0] index;

    slice_requantize u_requantize (
      .magnitude(sum_magnitude[lane]),
      .thresh(thresh),
      .index(index)
    );

    assign result[lane] = sum_keep[lane] ? sum_magnitude[lane][3:0] : {sum_negative[lane] && (index != 3'd0), index};
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(pass_valid),
    .test_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_keep <= lane_keep;
    sum_negative <= lane_negative;
    sum_magnitude <= lane_magnitude;
  end

  // Write word
  logic [63:0] next_write;
  logic        write_load;
  logic        write_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t         last;
  /* verilator lint_on UNUSEDSIGNAL */

  assign last = stage[STAGES];

  if (LANES == 16) begin : g_full
    assign next_write = result;
    assign head_fresh = 8'd0;
    assign stage_merge = '0;
    assign stage_whole = '0;
  end else begin : g_split
    logic [LANES-1:0][3:0] first_half;
    logic                  first_clk;
    logic                  sum_valid;
    logic                  sum_second;
    logic [LANES-1:0][3:0] keep_next;
    logic [LANES-1:0][3:0] keep_pass;
    logic [LANES-1:0][3:0] keep_write;
    logic                  keep_pass_clk;
    logic                  keep_write_clk;
    logic                  pick_merge;
    logic [STAGES:2]       later_merge;
    logic [STAGES:2]       later_whole;

    // Row words whose word the load has not reached
    // A prior word taken after this test is touched, so it waits in a slot
    // until the merged word has been written and then adds to it.
    for (genvar bank = 0; bank < 8; bank++) begin : g_fresh
      logic [10:0] word_index;
      logic [11:0] distance;
      logic [10:0] offset;

      always_comb begin
        word_index = {head[bank][7:0], 3'(bank) - head[bank][2:0]};
        distance = {1'b0, word_index} - {1'b0, load_first};
        offset = distance[11] ? distance[10:0] + nwords : distance[10:0];
        head_fresh[bank] = fresh_ok && !head[bank][12] && !(load_seen && offset <= load_reach);
      end
    end

    always_ff @(posedge clk) begin
      if (picked) begin
        pick_merge <= |(grant & head_fresh);
      end
    end

    always_ff @(posedge clk) begin
      later_merge <= stage_merge[STAGES-1:1];
      later_whole <= stage_whole[STAGES-1:1];
    end

    assign stage_merge = {later_merge, pick_merge};
    assign stage_whole = {later_whole, pick_load};

    // Upper half of a prior word, on lanes of its own
    logic [PASS_LANES-1:0]      whole_negative;
    logic [PASS_LANES-1:0][6:0] whole_magnitude;
    logic [PASS_LANES-1:0]      whole_sum_negative;
    logic [PASS_LANES-1:0][6:0] whole_sum_magnitude;
    logic [PASS_LANES-1:0][3:0] whole_result;
    logic [PASS_LANES-1:0][3:0] whole_half;
    logic                       whole_sum_clk;
    logic                       whole_half_clk;

    for (genvar lane = 0; lane < PASS_LANES; lane++) begin : g_whole_lane
      logic       unused_keep;
      logic [2:0] index;

      slice_combine_lane u_lane (
        .level(level),
        .prior(prior_word[4*(lane+LANES) +: 4]),
        .update(stage[3].data[4*(lane+LANES) +: 4]),
        .change(1'b1),
        .keep(unused_keep),
        .negative(whole_negative[lane]),
        .magnitude(whole_magnitude[lane])
      );

      slice_requantize u_requantize (
        .magnitude(whole_sum_magnitude[lane]),
        .thresh(thresh),
        .index(index)
      );

      assign whole_result[lane] = {whole_sum_negative[lane] && (index != 3'd0), index};
    end

    clock_gate u_whole_sum_gate (
      .clk(clk),
      .enable(stage_valid[3] && stage_whole[3]),
      .test_en(scan_en),
      .gated_clk(whole_sum_clk)
    );

    always_ff @(posedge whole_sum_clk) begin
      whole_sum_negative <= whole_negative;
      whole_sum_magnitude <= whole_magnitude;
    end

    clock_gate u_whole_half_gate (
      .clk(clk),
      .enable(stage_valid[4] && stage_whole[4]),
      .test_en(scan_en),
      .gated_clk(whole_half_clk)
    );

    always_ff @(posedge whole_half_clk) begin
      whole_half <= whole_result;
    end

    // The half that a one-pass word leaves as it was, kept from its prior
    // word until the write, with a merged word's own codes in its masked lanes
    always_comb begin
      keep_next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (stage_merge[3]) begin
          if (lane < PASS_LANES) begin
            keep_next[lane] = stage[3].mask[lane+LANES] ? stage[3].data[4*(lane+LANES) +: 4]
                                                        : prior_word[4*(lane+LANES) +: 4];
          end
        end else if (high_only(stage[3].mask)) begin
          keep_next[lane] = prior_word[4*lane +: 4];
        end else if (lane < PASS_LANES) begin
          keep_next[lane] = prior_word[4*(lane+LANES) +: 4];
        end
      end
    end

    clock_gate u_keep_pass_gate (
      .clk(clk),
      .enable(stage_valid[3] && stage[3].combine),
      .test_en(scan_en),
      .gated_clk(keep_pass_clk)
    );

    always_ff @(posedge keep_pass_clk) begin
      keep_pass <= keep_next;
    end

    clock_gate u_keep_write_gate (
      .clk(clk),
      .enable(stage_valid[4] && stage[4].combine),
      .test_en(scan_en),
      .gated_clk(keep_write_clk)
    );

    always_ff @(posedge keep_write_clk) begin
      keep_write <= keep_pass;
    end

    always_ff @(posedge sum_clk) begin
      sum_second <= pass_second;
    end

    always_ff @(posedge clk) begin
      if (flush) begin
        sum_valid <= 1'b0;
      end else begin
        sum_valid <= pass_valid;
      end
    end

    clock_gate u_first_gate (
      .clk(clk),
      .enable(sum_valid && !sum_second),
      .test_en(scan_en),
      .gated_clk(first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_half <= result;
    end

    always_comb begin
      next_write = last.data;
      if (last.combine && stage_whole[STAGES]) begin
        next_write[4*LANES-1:0] = first_half;
        for (int lane = 0; lane < PASS_LANES; lane++) begin
          next_write[4*(lane+LANES) +: 4] = whole_half[lane];
        end
      end else if (last.combine && stage_merge[STAGES]) begin
        next_write[4*LANES-1:0] = first_half;
        for (int lane = 0; lane < PASS_LANES; lane++) begin
          next_write[4*(lane+LANES) +: 4] = keep_write[lane];
        end
      end else if (last.combine && both_halves(last.mask)) begin
        next_write[4*LANES-1:0] = first_half;
        for (int lane = 0; lane < PASS_LANES; lane++) begin
          next_write[4*(lane+LANES) +: 4] = result[lane];
        end
      end else if (last.combine && high_only(last.mask)) begin
        next_write[4*LANES-1:0] = keep_write;
        for (int lane = 0; lane < PASS_LANES; lane++) begin
          next_write[4*(lane+LANES) +: 4] = first_half[lane];
        end
      end else if (last.combine) begin
        next_write[4*LANES-1:0] = first_half;
        for (int lane = 0; lane < PASS_LANES; lane++) begin
          next_write[4*(lane+LANES) +: 4] = keep_write[lane];
        end
      end
    end
  end

  assign write_load = clear_active || stage_valid[STAGES];

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (clear_active) begin
      write_data <= 64'd0;
    end else begin
      write_data <= next_write;
    end
  end

  // Bank commands: read at issue, write from the last stage, or the clear
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (clear_active) begin
        cmd_addr[bank] <= clear_addr;
      end else if (stage_valid[STAGES] && last.bank == 3'(bank)) begin
        cmd_addr[bank] <= last.bank_addr;
      end else if (issue_hit[bank]) begin
        cmd_addr[bank] <= word[7:0];
      end
    end
  end

  // The clear goes on through a reset
  always_ff @(posedge clk) begin
    if (clear_active) begin
      cmd_enable <= 8'hff;
      cmd_write <= 8'hff;
    end else if (flush) begin
      cmd_enable <= 8'd0;
      cmd_write <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        logic write_here;
        write_here = stage_valid[STAGES] && last.bank == 3'(bank);
        cmd_write[bank] <= write_here;
        cmd_enable[bank] <= write_here || (issue_hit[bank] && !word[12]);
      end
    end
  end

  // Only the last two stages hold ops
  assign tail = !(|stage_valid[STAGES-2:1]);
  assign idle = !(|stage_valid) && !(|cmd_write);

endmodule
