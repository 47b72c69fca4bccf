// Drain of the written span. We walk the words from the span's first word in
// circular order, stepping over the words that hold only filler positions,
// and read one a cycle into a five-word output queue that ends in the port
// register. A decoder read that takes the bank first makes the drain read
// wait a cycle, and an empty span sends one beat with zero data. The message
// counts as open from the transfer of its first word, and the port offers
// nothing in the cycle in which a release drops a message that is not open.
module slice_drain (
  input  logic        clk,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        start,
  input  logic [10:0] span_first,
  input  logic [11:0] span_count,
  input  logic [10:0] nwords,
  input  logic [10:0] filler_word_lo,
  input  logic [10:0] filler_word_hi,
  input  logic [10:0] filler_words,
  input  logic [7:0]  read_hit,
  output logic [7:0]  drain_hit,
  output logic [7:0]  drain_addr,
  output logic        word_capture,
  output logic [2:0]  word_bank,
  input  logic [63:0] word,
  input  logic        stop,
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic        drain_last,
  output logic [10:0] drain_word,
  output logic [63:0] drain_data,
  output logic        last_seen,
  output logic        message_open
);

  typedef struct packed {
    logic        last;
    logic [10:0] addr;
    logic [63:0] data;
  } beat_t;

  logic        walk_active;
  logic [10:0] walk_word;
  logic [11:0] walk_left;
  logic        walk_skip;
  logic        walk_issue;
  logic [10:0] walk_step;
  logic        command_valid;
  logic        command_blank;
  logic        command_last;
  logic [10:0] command_word;
  logic [2:0]  command_bank;
  logic        command_stolen;
  logic        fetch_valid;
  logic        fetch_blank;
  logic        fetch_last;
  logic [10:0] fetch_word;
  logic        hold_valid;
  logic        hold_blank;
  logic        hold_last;
  logic [10:0] hold_word;
  localparam int DEPTH = 5;
  localparam int STORE = DEPTH - 1;

  logic [2:0]  queued;
  logic [3:0]  in_flight;
  logic        push;
  logic        pop;
  beat_t       incoming;
  beat_t [STORE-1:0] queue;
  beat_t       port;
  logic        port_clk;
  logic        port_valid;
  logic        port_load;
  logic        port_take;
  logic        from_store;
  logic [2:0]  stored;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic        started;

  // Span walk
  assign command_stolen = command_valid && !command_blank && read_hit[command_bank];
  assign in_flight = {1'b0, queued} + {3'd0, command_valid} + {3'd0, fetch_valid} + {3'd0, hold_valid};
  assign walk_skip = walk_active && filler_words != 11'd0 && walk_word == filler_word_lo;
  assign walk_issue = walk_active && !walk_skip && !command_stolen && in_flight < 4'(DEPTH);
  assign walk_step = (walk_word + 11'd1 == nwords) ? 11'd0 : walk_word + 11'd1;

  always_ff @(posedge clk) begin
    if (flush) begin
      walk_active <= 1'b0;
      walk_word <= 11'd0;
      walk_left <= 12'd0;
      command_valid <= 1'b0;
      command_blank <= 1'b0;
      command_last <= 1'b0;
      command_word <= 11'd0;
      command_bank <= 3'd0;
    end else begin
      if (start) begin
        walk_active <= (span_count != 12'd0);
        walk_word <= span_first;
        walk_left <= span_count;
      end else if (walk_skip) begin
        walk_word <= (filler_word_hi == nwords) ? 11'd0 : filler_word_hi;
        walk_left <= walk_left - {1'b0, filler_words};
      end else if (walk_issue) begin
        walk_word <= walk_step;
        walk_left <= walk_left - 12'd1;
        if (walk_left == 12'd1) begin
          walk_active <= 1'b0;
        end
      end
      if (start && span_count == 12'd0) begin
        command_valid <= 1'b1;
        command_blank <= 1'b1;
        command_last <= 1'b1;
        command_word <= span_first;
      end else if (!command_stolen) begin
        command_valid <= walk_issue;
        command_blank <= 1'b0;
        command_last <= (walk_left == 12'd1);
        command_word <= walk_word;
        command_bank <= walk_word[2:0] + walk_word[5:3];
      end
    end
  end

  always_comb begin
    drain_hit = 8'd0;
    if (command_valid && !command_blank) begin
      drain_hit[command_bank] = 1'b1;
    end
  end

  assign drain_addr = command_word[10:3];

  // Bank read and mux register
  always_ff @(posedge clk) begin
    if (flush) begin
      fetch_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      fetch_valid <= command_valid && !command_stolen;
      hold_valid <= fetch_valid;
    end
    fetch_blank <= command_blank;
    fetch_last <= command_last;
    fetch_word <= command_word;
    word_bank <= command_bank;
    hold_blank <= fetch_blank;
    hold_last <= fetch_last;
    hold_word <= fetch_word;
  end

  assign word_capture = fetch_valid && !fetch_blank;

  // Output queue: four entries behind the port register
  // drain_ready reaches no clock gate, since the tree clocks the gates well
  // ahead of the registers. It selects the port register's input and the
  // pointer and count updates. A beat that goes straight to the port is also
  // written into the free entry at write_ptr, which stays free.
  assign push = hold_valid;
  assign drain_valid = port_valid && !stop;
  assign pop = drain_valid && drain_ready;
  assign incoming.last = hold_last;
  assign incoming.addr = hold_word;
  assign incoming.data = hold_blank ? 64'd0 : word;
  assign from_store = (stored != 3'd0);
  assign port_load = !port_valid || drain_ready;
  assign port_take = port_load && (from_store || push);

  for (genvar entry = 0; entry < STORE; entry++) begin : g_queue
    logic  entry_clk;
    beat_t held;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_ptr == 2'(entry)),
      .test_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= incoming;
    end

    assign queue[entry] = held;
  end

  clock_gate u_port_gate (
    .clk(clk),
    .enable(from_store || push),
    .test_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (port_take) begin
      port <= from_store ? queue[read_ptr] : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      stored <= 3'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      port_valid <= 1'b0;
      last_seen <= 1'b0;
      started <= 1'b0;
    end else begin
      // Both outcomes are formed ahead, and drain_ready picks one
      if (port_load) begin
        stored <= stored + {2'd0, push && from_store} - {2'd0, from_store};
        write_ptr <= write_ptr + {1'b0, push && from_store};
        read_ptr <= read_ptr + {1'b0, from_store};
        port_valid <= from_store || push;
      end else begin
        stored <= stored + {2'd0, push};
        write_ptr <= write_ptr + {1'b0, push};
      end
      last_seen <= pop && drain_last;
      if (pop && drain_last) begin
        started <= 1'b0;
      end else if (pop) begin
        started <= 1'b1;
      end
    end
  end

  assign message_open = started;
  assign queued = stored + {2'd0, port_valid};
  assign drain_last = port.last;
  assign drain_word = port.addr;
  assign drain_data = port.data;

endmodule
