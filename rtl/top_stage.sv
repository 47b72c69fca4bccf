// Two-entry pipeline stage of clock-gated registers, with a ready that is
// itself a register so that it can drive a port. The entries are written in
// turn and the older one is the output. A free entry takes the input in every
// cycle and in_fire decides whether it took a beat, so the gate enables come
// from the stage's own state and never from in_valid or out_ready.
module top_stage #(
  parameter int WIDTH = 8,
  parameter int FLAGS = 0,
  parameter bit OUT_PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic full;
  logic full_next;
  logic in_fire;

  assign in_fire = in_valid & in_ready;
  assign full_next = out_valid & ~out_ready & (full | in_fire);

  // Occupancy
  // allow takes effect on the ready of the next cycle. The ready and valid
  // registers may take an earlier reset where they drive ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= in_fire | full | (out_valid & ~out_ready);
      in_ready <= ~full_next & allow;
    end
  end

  // Port output
  // Where out_data and out_ready are top ports, the output register holds
  // through a mux and only the spare is gated, because the port data must
  // leave from a register and no port may reach a clock gate. The top FLAGS
  // bits read zero while no beat is held.
  if (OUT_PORT) begin : g_port
    logic             main_free;
    logic             spare_clk;
    logic [WIDTH-1:0] spare;
    logic [WIDTH-1:0] load_data;

    assign main_free = ~out_valid | out_ready;

    always_comb begin
      load_data = full ? spare : in_data;
      if (FLAGS > 0 && !(full || in_fire)) begin
        load_data[WIDTH-1 -: (FLAGS > 0 ? FLAGS : 1)] = '0;
      end
    end

    clock_gate u_spare_gate (
      .clk(clk),
      .enable(~full),
      .test_en(scan_en),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare <= in_data;
    end

    always_ff @(posedge clk) begin
      if (main_free) begin
        out_data <= load_data;
      end
    end

  // Alternating entries
  // The FLAGS bits are stored only with a beat, so that they read zero while
  // out_valid is low.
  end else begin : g_alternate
    logic             head;
    logic [1:0]       free;
    logic [1:0]       entry_clk;
    logic [WIDTH-1:0] capture;
    logic [WIDTH-1:0] entry [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= 1'b0;
      end else begin
        head <= head ^ (out_valid & out_ready);
      end
    end

    always_comb begin
      capture = in_data;
      if (FLAGS > 0 && !in_fire) begin
        capture[WIDTH-1 -: (FLAGS > 0 ? FLAGS : 1)] = '0;
      end
    end

    assign free[0] = ~full & (~out_valid | head);
    assign free[1] = ~full & (~out_valid | ~head);

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic [WIDTH-1:0] data;

      clock_gate u_gate (
        .clk(clk),
        .enable(free[e]),
        .test_en(scan_en),
        .gated_clk(entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        data <= capture;
      end

      assign entry[e] = data;
    end

    assign out_data = head ? entry[1] : entry[0];
  end

endmodule
