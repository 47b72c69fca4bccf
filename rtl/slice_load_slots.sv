// Two slots for prior words that need a read-modify-write. A slot is filled
// from the head of the direct queue and holds its word until the combiner
// takes it. The combiner sees the slots beside the bank queue heads, so a slot
// can be taken in the cycle after its fill and filled again in the next.
module slice_load_slots (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  scan_en,
  input  logic                  fill_valid,
  input  logic [10:0]           fill_addr,
  input  logic [63:0]           fill_data,
  output logic                  slot_free,
  output logic [1:0]            slot_valid,
  output logic [1:0][10:0]      slot_addr,
  output logic [1:0][2:0]       slot_bank,
  output logic [1:0][63:0]      slot_data,
  input  logic [1:0]            slot_take,
  output logic                  empty
);

  logic [1:0] fill;

  assign slot_free = !(&slot_valid);
  assign fill[0] = fill_valid && !slot_valid[0];
  assign fill[1] = fill_valid && slot_valid[0] && !slot_valid[1];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic [10:0] held_addr;
    logic [63:0] held_data;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(fill[slot]),
      .test_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held_addr <= fill_addr;
      held_data <= fill_data;
    end

    assign slot_addr[slot] = held_addr;
    assign slot_bank[slot] = held_addr[2:0] + held_addr[5:3];
    assign slot_data[slot] = held_data;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      slot_valid <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fill[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (slot_take[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  assign empty = !(|slot_valid);

endmodule
