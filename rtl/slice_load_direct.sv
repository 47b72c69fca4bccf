// Direct path of the prior words. Every load beat that carries a word enters a
// two-entry queue, and the head is decided each cycle: a word that the tracker
// reports untouched becomes a plain write into its bank, and a touched word
// moves to a read-modify-write slot. The write register drives its bank's
// pins in the next cycle, so the decision asks for a bank that gets no command
// from the combiner then, and the combiner holds back a slot there.
module slice_load_direct (
  input  logic             clk,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             allow,
  input  logic             load_valid,
  input  logic             load_empty,
  input  logic [10:0]      load_addr,
  input  logic [63:0]      load_data,
  output logic             load_ready,
  input  logic             enable,
  input  logic [10:0]      nwords,
  input  logic [3:0]       ncb_low,
  output logic [10:0]      query_word,
  input  logic             touched,
  input  logic [7:0]       write_now,
  input  logic [7:0]       head_valid,
  input  logic [1:0][2:0]  slot_bank,
  input  logic             slot_free,
  output logic [7:0]       reserve,
  output logic             slot_fill,
  output logic [10:0]      fill_addr,
  output logic [63:0]      fill_data,
  output logic [7:0]       write_select,
  output logic [7:0]       write_addr,
  output logic [63:0]      write_data,
  output logic             empty
);

  logic [1:0][10:0] entry_addr;
  logic [1:0][2:0]  entry_bank;
  logic [1:0][63:0] entry_data;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_ptr;
  logic             read_ptr;
  logic             push;
  logic             pop;
  logic             queued;
  logic [10:0]      head_addr;
  logic [63:0]      head_data;
  logic [2:0]       head_bank;
  logic [7:0]       head_hit;
  logic             last_word;
  logic [15:0]      tail_keep;
  logic [63:0]      cleaned;
  logic [7:0]       slot_hit;
  logic             bank_free;
  logic             go_direct;
  logic             go_slot;
  logic             write_clk;

  assign push = load_valid && load_ready && !load_empty;

  // Queue entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clk;
    logic [10:0] held_addr;
    logic [2:0]  held_bank;
    logic [63:0] held_data;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_ptr == 1'(entry)),
      .test_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_addr <= load_addr;
      held_bank <= load_addr[2:0] + load_addr[5:3];
      held_data <= load_data;
    end

    assign entry_addr[entry] = held_addr;
    assign entry_bank[entry] = held_bank;
    assign entry_data[entry] = held_data;
  end

  assign queued = (count != 2'd0);
  assign head_addr = entry_addr[read_ptr];
  assign head_data = entry_data[read_ptr];
  assign head_bank = entry_bank[read_ptr];
  assign head_hit = 8'd1 << head_bank;
  assign query_word = head_addr;

  // Lanes at or above Ncb stay zero, and code 0x8 becomes 0x0 as a read-modify-write makes it
  assign last_word = (head_addr == nwords - 11'd1);
  assign tail_keep = (ncb_low == 4'd0) ? 16'hffff : 16'((17'd1 << ncb_low) - 17'd1);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] code;
      code = head_data[4*lane +: 4];
      if (last_word && !tail_keep[lane]) begin
        cleaned[4*lane +: 4] = 4'd0;
      end else begin
        cleaned[4*lane +: 4] = {code[3] && (code[2:0] != 3'd0), code[2:0]};
      end
    end
  end

  // A slot at the head's bank is held back while this head may take the bank.
  // Without a free slot a touched head cannot move, so the hold is dropped to let the
  // slots drain, and both slots then keep the head off their banks.
  assign slot_hit = (8'd1 << slot_bank[0]) | (8'd1 << slot_bank[1]);
  assign reserve = (queued && slot_free) ? head_hit : 8'd0;
  assign bank_free = !(|(write_now & head_hit)) && !(|(head_valid & head_hit)) && (slot_free || !(|(slot_hit & head_hit)));

  // Decision on the head
  assign go_direct = queued && enable && !touched && bank_free;
  assign go_slot = queued && enable && touched && slot_free;
  assign pop = go_direct || go_slot;

  assign slot_fill = go_slot;
  assign fill_addr = head_addr;
  assign fill_data = cleaned;

  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (flush) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      load_ready <= allow && (count_next != 2'd2);
    end
  end

  // Write register, on the bank pins in the next cycle
  clock_gate u_write_gate (
    .clk(clk),
    .enable(go_direct),
    .test_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= head_addr[10:3];
    write_data <= cleaned;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_select <= 8'd0;
    end else begin
      write_select <= go_direct ? head_hit : 8'd0;
    end
  end

  assign empty = !queued && !(|write_select);

endmodule
