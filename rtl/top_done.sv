// Order of completion for the descriptor port: slices that became done,
// oldest first
module top_done
  import harq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] done,
  output logic              descriptor_valid,
  output logic [2:0]        descriptor_slice,
  output logic              descriptor_stale,
  input  logic              descriptor_pop,
  output logic              entering,
  output logic [2:0]        entering_slice
);

  logic [SLICES-1:0] done_before;
  logic [SLICES-1:0] rise;
  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] waiting;
  logic [2:0]        order [8];
  logic [7:0]        stale;
  logic [3:0]        write_ptr;
  logic [3:0]        descriptor_ptr;
  logic              full;
  logic              push;
  logic [2:0]        push_slice;

  // A slice is pushed in the cycle in which its done rises, unless an older
  // one still waits
  assign rise = done & ~done_before;
  assign waiting = (|pending) ? pending : rise;
  assign full = (write_ptr - descriptor_ptr) == 4'd8;
  assign push = |waiting && !full;

  always_comb begin
    push_slice = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (waiting[s]) begin
        push_slice = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_before <= '0;
      pending <= '0;
      write_ptr <= '0;
      descriptor_ptr <= '0;
    end else begin
      done_before <= done;
      pending <= (pending | rise) & ~(push ? SLICES'(1) << push_slice : '0);
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (descriptor_pop) begin
        descriptor_ptr <= descriptor_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order[write_ptr[2:0]] <= push_slice;
    end
  end

  // Stale entries
  // A slice that becomes done again while an entry of it still waits was
  // released in between, so that entry is no longer its block's and is
  // popped without a descriptor. The mark comes with the rise, before the new
  // entry can be pushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (push && write_ptr[2:0] == 3'(e)) begin
          stale[e] <= 1'b0;
        end else if (rise[order[e]]) begin
          stale[e] <= 1'b1;
        end
      end
    end
  end

  assign descriptor_valid = descriptor_ptr != write_ptr;
  assign entering = push;
  assign entering_slice = push_slice;
  assign descriptor_slice = order[descriptor_ptr[2:0]];
  assign descriptor_stale = stale[descriptor_ptr[2:0]];

endmodule
