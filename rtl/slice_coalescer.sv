// Coalescer of one row: a fill word that collects the row's codes and an
// issue word that its bank queue points to until the combiner takes it. The
// row leaves its fill word when an entry falls in another word; the fill word
// then moves to the issue word, at most once a cycle, or to the slice's spare
// word while the issue word is busy and the spare is offered to this row.
// Entries that cannot be placed stay pending and hold the front end.
module slice_coalescer #(
  parameter int ENTRIES = 4
) (
  input  logic                       clk,
  input  logic                       flush,
  input  logic                       scan_en,
  input  logic                       direct_ok,
  input  logic                       beat_valid,
  input  logic                       advance,
  input  logic [ENTRIES-1:0]         entry_valid,
  input  logic [ENTRIES-1:0][3:0]    entry_code,
  input  logic [ENTRIES-1:0][14:0]   entry_pos,
  input  logic                       drain_fill,
  input  logic [10:0]                last_word,
  input  logic                       spare_offer,
  output logic                       pending,
  output logic                       at_last,
  output logic                       spare_load,
  output logic [63:0]                leave_codes,
  output logic [15:0]                leave_mask,
  output logic [10:0]                leave_word,
  output logic                       fill_held,
  output logic [10:0]                fill_word,
  output logic [2:0]                 out_bank,
  output logic [7:0]                 out_bank_addr,
  output logic [63:0]                out_codes,
  output logic [15:0]                out_mask,
  output logic                       out_direct,
  output logic                       out_waiting,
  input  logic                       out_enqueue,
  input  logic                       out_take,
  output logic                       empty
);

  logic                  fill_valid;
  logic [10:0]           fill_addr;
  logic [15:0][3:0]      fill_codes;
  logic [15:0]           fill_mask;
  logic [ENTRIES-1:0]    done;
  logic [ENTRIES-1:0]    open;
  logic [ENTRIES-1:0]    new_word;
  logic [ENTRIES-1:0]    placed;
  logic [ENTRIES-1:0]    later;
  logic                  leave;
  logic [10:0]           leave_addr;
  logic [10:0]           start_addr;
  logic                  any_placed;
  logic                  move_fill;
  logic [15:0][3:0]      next_fill_codes;
  logic [15:0]           next_fill_mask;
  logic [15:0][3:0]      next_out_codes;
  logic [15:0]           next_out_mask;
  logic [10:0]           next_out_addr;
  logic                  fill_clk;
  logic                  out_clk;
  logic                  fill_load;
  logic                  out_load;
  logic                  out_valid;
  logic                  out_queued;

  assign open = beat_valid ? (entry_valid & ~done) : '0;

  // Word changes along the row
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (k == 0) begin
        new_word[k] = (entry_pos[k][14:4] != fill_addr);
      end else begin
        new_word[k] = (entry_pos[k][14:4] != entry_pos[k-1][14:4]);
      end
    end
  end

  // Place entries in order; one word may be left a cycle, into a free issue word or the spare
  always_comb begin
    logic have_fill;
    logic stopped;
    logic need;
    have_fill = fill_valid;
    stopped = 1'b0;
    leave = 1'b0;
    leave_addr = fill_addr;
    start_addr = fill_addr;
    placed = '0;
    later = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      need = new_word[k] && have_fill;
      if (open[k] && !stopped) begin
        if (need && (leave || (out_valid && !spare_offer))) begin
          stopped = 1'b1;
        end else begin
          placed[k] = 1'b1;
          if (need) begin
            leave = 1'b1;
            leave_addr = entry_pos[k][14:4];
          end
          if (!have_fill) begin
            start_addr = entry_pos[k][14:4];
          end
          later[k] = leave;
          have_fill = 1'b1;
        end
      end
    end
  end

  assign pending = |(open & ~placed);
  assign any_placed = |placed;

  // A finished block sends its last fill word once the issue word is free
  assign move_fill = drain_fill && fill_valid && !out_valid && !any_placed;

  always_comb begin
    next_out_codes = fill_codes;
    next_out_mask = fill_mask;
    next_out_addr = start_addr;
    next_fill_codes = fill_codes;
    next_fill_mask = leave ? 16'd0 : fill_mask;
    for (int k = 0; k < ENTRIES; k++) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (placed[k] && entry_pos[k][3:0] == 4'(slot)) begin
          if (later[k] || !leave) begin
            next_fill_codes[slot] = entry_code[k];
            next_fill_mask[slot] = 1'b1;
          end
          if (!later[k]) begin
            next_out_codes[slot] = entry_code[k];
            next_out_mask[slot] = 1'b1;
          end
        end
      end
    end
  end

  assign fill_load = any_placed;
  assign out_load = (leave && !out_valid) || move_fill;
  assign spare_load = leave && out_valid;
  assign leave_codes = next_out_codes;
  assign leave_mask = next_out_mask;
  assign leave_word = next_out_addr;
  assign at_last = fill_valid && (fill_addr == last_word);

  clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_load),
    .test_en(scan_en),
    .gated_clk(fill_clk)
  );

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_codes <= next_fill_codes;
    fill_addr <= leave ? leave_addr : start_addr;
  end

  always_ff @(posedge out_clk) begin
    out_codes <= next_out_codes;
    out_mask <= next_out_mask;
    out_bank_addr <= next_out_addr[10:3];
    out_bank <= next_out_addr[2:0] + next_out_addr[5:3];
    out_direct <= direct_ok && (&next_out_mask);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      fill_valid <= 1'b0;
      fill_mask <= 16'd0;
      out_valid <= 1'b0;
      out_queued <= 1'b0;
      done <= '0;
    end else begin
      if (any_placed) begin
        fill_valid <= 1'b1;
        fill_mask <= next_fill_mask;
      end else if (move_fill) begin
        fill_valid <= 1'b0;
        fill_mask <= 16'd0;
      end
      if (out_load) begin
        out_valid <= 1'b1;
        out_queued <= 1'b0;
      end else if (out_take) begin
        out_valid <= 1'b0;
        out_queued <= 1'b0;
      end else if (out_enqueue) begin
        out_queued <= 1'b1;
      end
      if (advance) begin
        done <= '0;
      end else begin
        done <= done | placed;
      end
    end
  end

  assign out_waiting = out_valid && !out_queued;
  assign fill_held = fill_valid;
  assign fill_word = fill_addr;
  assign empty = !fill_valid && !out_valid;

endmodule
