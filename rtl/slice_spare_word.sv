// Spare issue word shared by the rows. It is offered to one row at a time: a
// row whose fill word is the buffer's last word, where a wrap that is not on a
// word edge leaves only a few LLRs, or else a row that is held. The offered row
// leaves its next word here while its own issue word is busy, and the two
// words enter the bank queues in the order in which they left the row.
module slice_spare_word (
  input  logic             clk,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             direct_ok,
  input  logic [7:0]       row_at_last,
  input  logic [7:0]       row_pending,
  input  logic [7:0]       row_spare_load,
  input  logic [7:0][63:0] row_leave_codes,
  input  logic [7:0][15:0] row_leave_mask,
  input  logic [7:0][10:0] row_leave_word,
  input  logic [7:0]       row_take,
  output logic [7:0]       offer,
  output logic             waiting,
  output logic             first,
  output logic [2:0]       owner,
  output logic [2:0]       bank,
  output logic [7:0]       bank_addr,
  output logic             direct,
  output logic [63:0]      codes,
  output logic [15:0]      mask,
  input  logic             enqueue,
  input  logic             take,
  output logic             empty
);

  logic        valid;
  logic        queued;
  logic        load;
  logic        valid_next;
  logic [7:0]  wanted;
  logic [7:0]  offer_next;
  logic [63:0] codes_in;
  logic [15:0] mask_in;
  logic [10:0] word_in;
  logic [2:0]  owner_in;
  logic        spare_clk;

  assign load = |row_spare_load;
  assign valid_next = load || (valid && !take);

  // Word of the offered row; only that row can load the spare
  always_comb begin
    codes_in = 64'd0;
    mask_in = 16'd0;
    word_in = 11'd0;
    owner_in = 3'd0;
    for (int row = 0; row < 8; row++) begin
      if (offer[row]) begin
        codes_in = codes_in | row_leave_codes[row];
        mask_in = mask_in | row_leave_mask[row];
        word_in = word_in | row_leave_word[row];
        owner_in = owner_in | 3'(row);
      end
    end
  end

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(load),
    .test_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    codes <= codes_in;
    mask <= mask_in;
    bank_addr <= word_in[10:3];
    bank <= word_in[2:0] + word_in[5:3];
    direct <= direct_ok && (&mask_in);
    owner <= owner_in;
  end

  // Offer: a row in the last word first, then a held row
  always_comb begin
    wanted = (|row_at_last) ? row_at_last : row_pending;
    offer_next = 8'd0;
    for (int row = 7; row >= 0; row--) begin
      if (wanted[row]) begin
        offer_next = 8'd1 << row;
      end
    end
  end

  // The owner's issue word, when taken while the spare waits, is followed by a newer one
  always_ff @(posedge clk) begin
    if (flush) begin
      valid <= 1'b0;
      queued <= 1'b0;
      first <= 1'b0;
      offer <= 8'd0;
    end else begin
      valid <= valid_next;
      if (load) begin
        queued <= 1'b0;
        first <= 1'b0;
      end else begin
        if (enqueue) begin
          queued <= 1'b1;
        end
        if (valid && row_take[owner]) begin
          first <= 1'b1;
        end
      end
      offer <= valid_next ? 8'd0 : offer_next;
    end
  end

  assign waiting = valid && !queued;
  assign empty = !valid;

endmodule
