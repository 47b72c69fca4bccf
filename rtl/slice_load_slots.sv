// Two slots for prior words from the load port. A slot holds its word until
// the combiner takes it; its bank queue entry points to it. A beat with
// load_empty carries no word and takes no slot.
module slice_load_slots (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  scan_en,
  input  logic                  allow,
  input  logic                  load_valid,
  input  logic                  load_empty,
  input  logic [10:0]           load_addr,
  input  logic [63:0]           load_data,
  output logic                  load_ready,
  output logic [1:0]            slot_waiting,
  output logic [1:0][10:0]      slot_addr,
  output logic [1:0][63:0]      slot_data,
  input  logic [1:0]            slot_enqueue,
  input  logic [1:0]            slot_take,
  output logic                  empty
);

  logic [1:0] slot_valid;
  logic [1:0] slot_queued;
  logic [1:0] fill;
  logic [1:0] valid_next;
  logic       accept;

  assign accept = load_valid && load_ready && !load_empty;
  assign fill[0] = accept && !slot_valid[0];
  assign fill[1] = accept && slot_valid[0] && !slot_valid[1];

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
      held_addr <= load_addr;
      held_data <= load_data;
    end

    assign slot_addr[slot] = held_addr;
    assign slot_data[slot] = held_data;
    assign valid_next[slot] = fill[slot] || (slot_valid[slot] && !slot_take[slot]);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      slot_valid <= 2'b00;
      slot_queued <= 2'b00;
      load_ready <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      for (int slot = 0; slot < 2; slot++) begin
        if (fill[slot] || slot_take[slot]) begin
          slot_queued[slot] <= 1'b0;
        end else if (slot_enqueue[slot]) begin
          slot_queued[slot] <= 1'b1;
        end
      end
      load_ready <= allow && !(&valid_next);
    end
  end

  assign slot_waiting = slot_valid & ~slot_queued;
  assign empty = !(|slot_valid);

endmodule
