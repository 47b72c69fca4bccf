// Entries into the bank queues. An entry points to a waiting coalescer word
// or the spare word: {direct, not a row, row or 3'b010, address in the bank}.
// One word a cycle is taken, the spare first and then round-robin among the
// rows whose queue has room.
module slice_word_issue (
  input  logic                 clk,
  input  logic                 flush,
  input  logic [7:0]           row_waiting,
  input  logic [7:0][2:0]      row_bank,
  input  logic [7:0][7:0]      row_bank_addr,
  input  logic [7:0]           row_direct,
  output logic [7:0]           row_enqueue,
  input  logic                 spare_waiting,
  input  logic                 spare_first,
  input  logic [2:0]           spare_owner,
  input  logic [2:0]           spare_bank,
  input  logic [7:0]           spare_bank_addr,
  input  logic                 spare_direct,
  output logic                 spare_enqueue,
  input  logic [7:0]           queue_full,
  output logic [7:0]           queue_write,
  output logic [7:0][12:0]     queue_data
);

  logic [2:0]  pointer;
  logic [7:0]  eligible;
  logic [7:0]  held;
  logic [7:0]  grant;
  logic [2:0]  grant_index;
  logic        granted;
  logic        spare_go;
  logic [12:0] row_word;
  logic [2:0]  word_bank;
  logic [7:0]  row_bank_hit;

  // A row word that left after the waiting spare word must follow it
  always_comb begin
    held = 8'd0;
    if (spare_waiting && spare_first) begin
      held[spare_owner] = 1'b1;
    end
    for (int row = 0; row < 8; row++) begin
      eligible[row] = row_waiting[row] && !queue_full[row_bank[row]] && !held[row];
    end
  end

  assign spare_go = spare_waiting && (spare_first || !row_waiting[spare_owner]) && !queue_full[spare_bank];

  // Round-robin from the row after the last grant
  always_comb begin
    grant = 8'd0;
    grant_index = 3'd0;
    granted = 1'b0;
    for (int i = 0; i < 8; i++) begin
      logic [2:0] row;
      row = pointer + 3'(i);
      if (eligible[row] && !granted && !spare_go) begin
        grant[row] = 1'b1;
        grant_index = row;
        granted = 1'b1;
      end
    end
  end

  always_comb begin
    if (spare_go) begin
      row_word = {spare_direct, 1'b1, 3'b010, spare_bank_addr};
      word_bank = spare_bank;
    end else begin
      row_word = {row_direct[grant_index], 1'b0, grant_index, row_bank_addr[grant_index]};
      word_bank = row_bank[grant_index];
    end
    row_bank_hit = 8'd0;
    if (granted || spare_go) begin
      row_bank_hit[word_bank] = 1'b1;
    end
  end

  assign row_enqueue = grant;
  assign spare_enqueue = spare_go;

  always_ff @(posedge clk) begin
    if (flush) begin
      pointer <= 3'd0;
    end else if (granted) begin
      pointer <= grant_index + 3'd1;
    end
  end

  assign queue_write = row_bank_hit;
  assign queue_data = {8{row_word}};

endmodule
