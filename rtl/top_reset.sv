// Reset synchronizer and distribution registers for one clock domain
module top_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              port_rst_n,
  output logic [COPIES-1:0] rst_n_out
);

  logic rst_n_sync;

  // Both edges pass through plain flops, so the chain itself has no reset.
  sync_2ff u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(rst_n_sync)
  );

  // The port registers take the reset a cycle ahead of the logic behind
  // them, so every ready and valid output is low from the cycle in which the
  // distributed reset is asserted.
  assign port_rst_n = rst_n_sync;

  always_ff @(posedge clk) begin
    rst_n_out <= {COPIES{rst_n_sync}};
  end

endmodule
