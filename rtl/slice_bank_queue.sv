// Queue of one bank: a circular store and a head register, so that the issue
// arbiter sees the head straight from a register. A written word reaches the
// head two cycles later.
module slice_bank_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 89
) (
  input  logic             clk,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop,
  output logic             behind,
  output logic             empty
);

  localparam int STORE = DEPTH - 1;
  localparam int PTR_W = $clog2(STORE);

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W:0]              count;
  logic                        head_load;
  logic                        head_clk;

  assign full = (count == (PTR_W+1)'(STORE));
  assign behind = (count != '0);
  assign head_load = (count != '0) && (!head_valid || pop);

  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] held;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(write && write_ptr == PTR_W'(entry)),
      .test_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= write_data;
    end

    assign store[entry] = held;
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= store[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == PTR_W'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (head_load) begin
        read_ptr <= (read_ptr == PTR_W'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(write) - (PTR_W+1)'(head_load);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign empty = !head_valid && (count == '0);

endmodule
