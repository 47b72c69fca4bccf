// HARQ load path. Requests leave in assignment order, the first after a
// reset being a flush. Beats are dropped up to the flush's answer; after
// that a beat must carry the tag of the oldest open request, and goes to
// that request's slice. A request made while an invalidate of its process
// is still to be sent waits for that invalidate, and one made while an
// older block with the same tag still holds a slice waits until that slice
// is free again. The rest of the answer to a request whose slice is
// released is dropped and counted, because the slice takes no load beats
// while it clears. Beats reach the slices through the column stages, which
// drop those of a released slice in the same way. With seven requests open
// the allocator holds back blocks with prior soft bits.
module top_load
  import harq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    preset_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [TAG_W-2:0]        push_tag,
  input  logic [2:0]              push_slice,
  input  logic [SLICES-1:0]       push_wait,
  output logic                    room,
  input  logic [SLICES-1:0]       holding,
  input  logic [1:0]              invalidate,
  input  logic [1:0][PROC_W-1:0]  invalidate_proc,
  output logic [2*16-1:0]         invalidate_pending,
  input  logic                    invalidate_sent,
  input  logic [4:0]              invalidate_target,
  input  logic [1:0]              header_open,
  output logic [2*16-1:0]         invalidate_lost,
  input  logic [SLICES-1:0]       assigned,
  input  logic [SLICES-1:0]       released,

  output logic                    load_req_valid,
  input  logic                    load_req_ready,
  output logic [TAG_W-1:0]        load_req_tag,

  input  logic                    load_valid,
  output logic                    load_ready,
  input  logic                    load_last,
  input  logic                    load_empty,
  input  logic [63:0]             load_data,
  input  logic [ADDR_W-1:0]       load_addr,
  input  logic [TAG_W-1:0]        load_tag,

  output logic                    column_valid,
  input  logic                    column_ready,
  output logic [ADDR_W+68:0]      column_beat,
  output logic [1:0]              stale_event
);

  localparam logic [TAG_W-1:0] FLUSH_TAG = TAG_W'(1) << TAG_FLUSH_BIT;

  // Requests: written, handed to the port stage, transferred, answered
  logic [TAG_W-2:0] queue_tag [8];
  logic [2:0]       queue_slice [8];
  logic [SLICES-1:0] queue_hold [8];
  logic [7:0]       queue_wait;
  logic [7:0]       queue_dropped;
  logic [3:0]       write_ptr;
  logic [3:0]       issue_ptr;
  logic [3:0]       sent_ptr;
  logic [3:0]       answer_ptr;
  logic             flush_due;
  logic             flush_sent;
  logic             flushing;
  logic [FLUSH_COUNT_W-1:0] flush_count;
  logic [TAG_W-1:0] flush_tag;
  logic             apb_rst_n;
  logic             queue_full;
  logic             issue_ready;
  logic             issue_valid;
  logic             issue_flush;
  logic [TAG_W-1:0] issue_tag;
  logic [TAG_W-2:0] next_tag;
  logic             sent;

  assign queue_full = (write_ptr - answer_ptr) == 4'd8;

  // Room for a request
  // The allocator grants a block with prior soft bits only while room is
  // high, so no request finds the queue full. Room is registered from the
  // count of open requests and is high below seven, because a push in the
  // cycle in which the count is taken still needs an entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= (write_ptr - answer_ptr) < 4'd7;
    end
  end
  assign next_tag = queue_tag[issue_ptr[2:0]];
  assign issue_flush = flush_due;
  assign issue_valid = flush_due || (issue_ptr != write_ptr && !queue_wait[issue_ptr[2:0]] && !(|queue_hold[issue_ptr[2:0]]));
  assign issue_tag = issue_flush ? flush_tag : {1'b0, next_tag};

  // Pending invalidates, one per codeword and process
  // This copy is set in the cycle after the splitter's invalidate, as the
  // drain's own is, but cleared only when the sent invalidate has come back
  // through the spine, so it never shows a pair clear that the drain still
  // holds. The splitter starts no second invalidate of a pair while it is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if ((invalidate[0] && 5'(i) == {1'b0, invalidate_proc[0]}) || (invalidate[1] && 5'(i) == {1'b1, invalidate_proc[1]})) begin
          invalidate_pending[i] <= 1'b1;
        end else if (invalidate_sent && 5'(i) == invalidate_target) begin
          invalidate_pending[i] <= 1'b0;
        end
      end
    end
  end

  // Invalidates cut off by a core reset
  // The set has no core reset. A core reset adds every pair whose invalidate
  // is pending and every process of a codeword that has a header between
  // its port and the splitter, and a pair leaves the set when its next
  // header is taken as new data. The APB reset clears it only while the
  // core is in reset as well, as at power-up.
  always_ff @(posedge clk) begin
    if (!rst_n && !apb_rst_n) begin
      invalidate_lost <= '0;
    end else if (!rst_n) begin
      invalidate_lost <= invalidate_lost | invalidate_pending | {{16{header_open[1]}}, {16{header_open[0]}}};
    end else begin
      for (int i = 0; i < 32; i++) begin
        if ((invalidate[0] && 5'(i) == {1'b0, invalidate_proc[0]}) || (invalidate[1] && 5'(i) == {1'b1, invalidate_proc[1]})) begin
          invalidate_lost[i] <= 1'b0;
        end
      end
    end
  end

  // Requests behind an invalidate
  logic [4:0] push_pair;

  assign push_pair = {push_tag[TAG_CW_BIT], push_tag[TAG_PROC_LSB +: PROC_W]};

  for (genvar e = 0; e < 8; e++) begin : g_wait
    logic [4:0] pair;
    logic       entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && !queue_full && write_ptr[2:0] == e),
      .test_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [TAG_W-2:0] tag_held;
    logic [2:0]       slice_held;

    always_ff @(posedge entry_clk) begin
      tag_held <= push_tag;
      slice_held <= push_slice;
    end

    assign queue_tag[e] = tag_held;
    assign queue_slice[e] = slice_held;

    always_ff @(posedge clk) begin
      if (push && !queue_full && write_ptr[2:0] == e) begin
        queue_dropped[e] <= 1'b0;
      end else if (released[queue_slice[e]]) begin
        queue_dropped[e] <= 1'b1;
      end
    end

    assign pair = {queue_tag[e][TAG_CW_BIT], queue_tag[e][TAG_PROC_LSB +: PROC_W]};

    // Older blocks with the same tag, until their slices are free again
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_hold[e] <= '0;
      end else if (push && !queue_full && write_ptr[2:0] == e) begin
        queue_hold[e] <= push_wait;
      end else begin
        queue_hold[e] <= queue_hold[e] & holding;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_wait[e] <= 1'b0;
      end else if (push && !queue_full && write_ptr[2:0] == e) begin
        queue_wait[e] <= invalidate_pending[push_pair] && !(invalidate_sent && invalidate_target == push_pair);
      end else if (invalidate_sent && invalidate_target == pair) begin
        queue_wait[e] <= 1'b0;
      end
    end
  end

  top_stage #(.WIDTH(TAG_W), .OUT_PORT(1)) u_request (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_valid(issue_valid),
    .in_ready(issue_ready),
    .in_data(issue_tag),
    .out_valid(load_req_valid),
    .out_ready(load_req_ready),
    .out_data(load_req_tag)
  );

  assign sent = load_req_valid && load_req_ready;

  // Answers
  logic                      beat_valid;
  logic                      beat_ready;
  logic [TAG_W+ADDR_W+65:0]  beat;
  logic                      beat_last;
  logic                      beat_empty;
  logic [63:0]               beat_data;
  logic [ADDR_W-1:0]         beat_addr;
  logic [TAG_W-1:0]          beat_tag;
  logic                      open;
  logic                      match;
  logic                      forward;
  logic                      steer_ready;
  logic                      dropped;
  logic                      discard;

  top_stage #(.WIDTH(TAG_W + ADDR_W + 66)) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_valid(load_valid),
    .in_ready(load_ready),
    .in_data({load_tag, load_addr, load_last, load_empty, load_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data(beat)
  );

  assign {beat_tag, beat_addr, beat_last, beat_empty, beat_data} = beat;
  assign open = answer_ptr != sent_ptr;
  assign match = !flushing && open && beat_tag == {1'b0, queue_tag[answer_ptr[2:0]]};
  assign dropped = queue_dropped[answer_ptr[2:0]];
  assign forward = beat_valid && match && !dropped;
  assign beat_ready = match && !dropped ? steer_ready : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      issue_ptr <= '0;
      sent_ptr <= '0;
      answer_ptr <= '0;
      flush_due <= 1'b1;
      flush_sent <= 1'b0;
      flushing <= 1'b1;
    end else begin
      if (push && !queue_full) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (issue_valid && issue_ready) begin
        if (issue_flush) begin
          flush_due <= 1'b0;
        end else begin
          issue_ptr <= issue_ptr + 1'b1;
        end
      end
      if (sent) begin
        if (load_req_tag[TAG_FLUSH_BIT]) begin
          flush_sent <= 1'b1;
        end else begin
          sent_ptr <= sent_ptr + 1'b1;
        end
      end
      if (beat_valid && flushing && flush_sent && beat_tag == flush_tag) begin
        flushing <= 1'b0;
      end
      if (beat_valid && match && beat_ready && beat_last) begin
        answer_ptr <= answer_ptr + 1'b1;
      end
    end
  end

  // Flush count in tag bits 7:0
  // The count has no core reset. It goes up at a core reset that finds the
  // last flush unanswered, so that flush's answer, which can still arrive,
  // does not end the new dropping, and it returns to zero once a flush has
  // been answered. The APB reset clears it only while the core is in reset
  // as well, as at power-up, because a register that no reset reaches stays
  // unknown in four-state simulation.
  sync_2ff u_apb_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(preset_n),
    .q(apb_rst_n)
  );

  always_ff @(posedge clk) begin
    if (flush_sent && !flushing) begin
      flush_count <= '0;
    end else if (!rst_n && flush_sent && flushing) begin
      flush_count <= flush_count + 1'b1;
    end else if (!rst_n && !apb_rst_n) begin
      flush_count <= '0;
    end
  end

  assign flush_tag = FLUSH_TAG | TAG_W'(flush_count);

  // Steering to the slice of the oldest open request, through the column stages
  logic                     steer_valid;
  logic [ADDR_W+68:0]       steer;
  logic [2:0]               steer_slice;
  logic [SLICES-1:0]        gone;

  // A beat already on its way to a slice that is then released is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gone <= '0;
    end else begin
      gone <= (gone | released) & ~assigned;
    end
  end

  assign discard = steer_valid && gone[steer_slice];
  assign stale_event = 2'(beat_valid && (!match || dropped)) + 2'(discard);

  top_stage #(.WIDTH(ADDR_W + 69)) u_steer (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_valid(forward),
    .in_ready(steer_ready),
    .in_data({queue_slice[answer_ptr[2:0]], beat_addr, beat_last, beat_empty, beat_data}),
    .out_valid(steer_valid),
    .out_ready(column_ready || gone[steer_slice]),
    .out_data(steer)
  );

  assign steer_slice = steer[ADDR_W+68 -: 3];
  assign column_valid = steer_valid && !gone[steer_slice];
  assign column_beat = steer;

endmodule
