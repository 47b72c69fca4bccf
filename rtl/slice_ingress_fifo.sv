// Two-entry input buffer with a registered ready. Ready is computed from the
// occupancy after this cycle's transfers, so a beat accepted while the head is
// held lands in the second entry. A free entry takes the input in every cycle,
// so the gate enables come from the occupancy and the pop, never from the port.
module slice_ingress_fifo #(
  parameter int WIDTH = 73
) (
  input  logic             clk,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             allow,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] spare;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  assign push = in_valid && in_ready;
  assign pop = out_pop && out_valid;
  assign out_valid = (count != 2'd0);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Gate enables
  // The head is free when empty or popped, and the spare whenever it holds no
  // beat. No push can come while both are full, since ready was low. Taking
  // in_valid into the enables put the port in front of a clock gate, which
  // missed setup by 8.4 ps at sign-off (slice-12).
  assign head_load = (count == 2'd0) || pop;
  assign spare_load = (count != 2'd2);

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_en(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop && count == 2'd2) begin
      out_data <= spare;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare <= in_data;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= allow && (count_next != 2'd2);
    end
  end

endmodule
