// Spine stage of one slice column (slices COLUMN and COLUMN + 4). Settings
// (wires along the margins), block starts, block records, the two LLR streams and the load stream pass
// through it on their way east, and drain words on their way to the east
// edge. Every stream sits in an elastic stage whose ready is a register, so
// no handshake spans more than one column. Slice state, sent invalidates,
// drained blocks, dropped load beats, read errors and the drain's slice
// select pass it on their way west. From a release to its next block start
// a slice takes no LLR or load beat, and this stage drops those beats.
module top_column
  import harq_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int RECORD_W = 4 + PROC_W + BLOCK_W + ZC_W + K_W + FILL_W + NCB_W
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Settings for each row of slices, passed on as wires
  input  logic [48:0]                      north_thresh_in,
  input  logic [55:0]                      north_level_in,
  input  logic [48:0]                      south_thresh_in,
  input  logic [55:0]                      south_level_in,
  output logic [48:0]                      north_thresh,
  output logic [55:0]                      north_level,
  output logic [48:0]                      south_thresh,
  output logic [55:0]                      south_level,

  // Block starts
  input  logic [SLICES-1:0]                blk_valid_in,
  input  logic [SLICES-1:0]                blk_release_in,
  input  logic [E_W-1:0]                   blk_e_in,
  input  logic [NCB_W-1:0]                 blk_k0_in,
  input  logic [NCB_W-1:0]                 blk_ncb_in,
  input  logic [3:0]                       blk_qm_in,
  input  logic [NCB_W-1:0]                 blk_fill_start_in,
  input  logic [FILL_W-1:0]                blk_fill_len_in,
  input  logic                             blk_ndi_in,
  output logic [SLICES-1:0]                blk_valid,
  output logic [SLICES-1:0]                blk_release,
  output logic [E_W-1:0]                   blk_e,
  output logic [NCB_W-1:0]                 blk_k0,
  output logic [NCB_W-1:0]                 blk_ncb,
  output logic [3:0]                       blk_qm,
  output logic [NCB_W-1:0]                 blk_fill_start,
  output logic [FILL_W-1:0]                blk_fill_len,
  output logic                             blk_ndi,

  // Block records and invalidates on their way to the east units, beside
  // the block starts and releases
  input  logic [RECORD_W-1:0]              record_in,
  input  logic [1:0]                       invalidate_in,
  input  logic [1:0][PROC_W-1:0]           invalidate_proc_in,
  output logic [RECORD_W-1:0]              record,
  output logic [1:0]                       invalidate,
  output logic [1:0][PROC_W-1:0]           invalidate_proc,

  // Sent invalidates, drained blocks and decoder read errors on their way west
  input  logic                             sent_in,
  input  logic [4:0]                       sent_target_in,
  input  logic [SLICES-1:0]                drained_in,
  input  logic                             read_error_in,
  output logic                             sent,
  output logic [4:0]                       sent_target,
  output logic [SLICES-1:0]                drained,
  output logic                             read_error,

  // LLR streams from the west and on to the next column
  input  logic [1:0]                       beat_valid_in,
  output logic [1:0]                       beat_ready_in,
  input  logic [1:0][SPINE_BEAT_W-1:0]     beat_in,
  output logic [1:0]                       beat_valid_out,
  input  logic [1:0]                       beat_ready_out,
  output logic [1:0][SPINE_BEAT_W-1:0]     beat_out,

  // LLR ports of the north (0) and south (1) slice
  output logic [1:0]                       llr_valid,
  input  logic [1:0]                       llr_ready,
  output logic [1:0][63:0]                 llr_data,
  output logic [1:0][7:0]                  llr_mask,
  output logic [1:0]                       llr_close,

  // Load beats from the west and on to the next column
  input  logic                             load_valid_in,
  output logic                             load_ready_in,
  input  logic [ADDR_W+68:0]               load_beat_in,
  output logic                             load_valid_out,
  input  logic                             load_ready_out,
  output logic [ADDR_W+68:0]               load_beat_out,
  input  logic [2:0]                       dropped_in,
  output logic [2:0]                       dropped_out,

  // Load ports of the north (0) and south (1) slice
  output logic [1:0]                       load_valid,
  input  logic [1:0]                       load_ready,
  output logic                             load_last,
  output logic                             load_empty,
  output logic [63:0]                      load_data,
  output logic [ADDR_W-1:0]                load_addr,

  // Drain words from the west and on to the next column
  input  logic [SLICES-1:0]                select_in,
  output logic [SLICES-1:0]                select_out,
  input  logic [SLICES-1:0]                select_wait_in,
  output logic [SLICES-1:0]                select_wait_out,
  input  logic                             drain_valid_in,
  output logic                             drain_ready_in,
  input  logic [ADDR_W+65:0]               drain_beat_in,
  output logic                             drain_valid_out,
  input  logic                             drain_ready_out,
  output logic [ADDR_W+65:0]               drain_beat_out,

  // Drain ports of the north (0) and south (1) slice
  input  logic [1:0]                       drain_valid,
  output logic [1:0]                       drain_ready,
  input  logic [1:0]                       drain_last,
  input  logic [1:0][ADDR_W-1:0]           drain_addr,
  input  logic [1:0][63:0]                 drain_data,

  // Slice state: registered here, and passed west one column a cycle
  input  logic [1:0][3:0]                  st,
  input  logic [SLICES-1:0][3:0]           west_in,
  output logic [SLICES-1:0][3:0]           west_out,
  output logic [1:0][3:0]                  st_q,
  input  logic [1:0][ADDR_W-1:0]           span_first,
  input  logic [1:0][COUNT_W-1:0]          span_count,
  input  logic [1:0][ADDR_W-1:0]           wspan_first,
  input  logic [1:0][COUNT_W-1:0]          wspan_count,
  output logic [1:0][ADDR_W-1:0]           span_first_q,
  output logic [1:0][COUNT_W-1:0]          span_count_q,
  output logic [1:0][ADDR_W-1:0]           wspan_first_q,
  output logic [1:0][COUNT_W-1:0]          wspan_count_q,

  // Read responses: register 7, the OR of the two slices
  input  logic [1:0]                       rsp_valid,
  input  logic [1:0]                       rsp_err,
  input  logic [1:0][63:0]                 rsp_data,
  output logic                             column_valid,
  output logic                             column_err,
  output logic [63:0]                      column_data
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + COLUMNS;

  // Settings
  // They change only while no block is in flight, and the configuration
  // unit's register drives every slice directly along the margins.
  assign north_thresh = north_thresh_in;
  assign north_level = north_level_in;
  assign south_thresh = south_thresh_in;
  assign south_level = south_level_in;

  // Polarity of the pass-through registers
  // The kit's flops have only an inverted output, so even columns store the
  // complement of the block starts and records and pass on their inverted
  // output. The chain from the allocator to the east units then alternates
  // and needs no inverter between two columns.
  localparam int START_W = E_W + 3 * NCB_W + 4 + FILL_W;
  localparam bit STORE_INVERTED = (COLUMN % 2) == 0;

  logic [START_W-1:0]             start_stored;
  logic [START_W-1:0]             start_polarity;
  logic [RECORD_W+2*PROC_W-1:0]   record_stored;
  logic [RECORD_W+2*PROC_W-1:0]   record_polarity;

  assign start_polarity = STORE_INVERTED ? '1 : '0;
  assign record_polarity = STORE_INVERTED ? '1 : '0;

  // Block starts

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= '0;
      blk_release <= '0;
    end else begin
      blk_valid <= blk_valid_in;
      blk_release <= blk_release_in;
    end
  end

  always_ff @(posedge clk) begin
    start_stored <= {blk_e_in, blk_k0_in, blk_ncb_in, blk_qm_in, blk_fill_start_in, blk_fill_len_in} ^ start_polarity;
    blk_ndi <= blk_ndi_in;
  end

  assign {blk_e, blk_k0, blk_ncb, blk_qm, blk_fill_start, blk_fill_len} = start_stored ^ start_polarity;

  // Block records and invalidates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate <= '0;
    end else begin
      invalidate <= invalidate_in;
    end
  end

  always_ff @(posedge clk) begin
    record_stored <= {record_in, invalidate_proc_in} ^ record_polarity;
  end

  assign {record, invalidate_proc} = record_stored ^ record_polarity;

  // Sent invalidates, drained blocks and read errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      drained <= '0;
      read_error <= 1'b0;
    end else begin
      sent <= sent_in;
      drained <= drained_in;
      read_error <= read_error_in;
    end
  end

  always_ff @(posedge clk) begin
    sent_target <= sent_target_in;
  end

  // LLR streams
  // A beat leaves the stage once each of this column's slices that it names
  // has taken it and, if it names a slice further east, the next column has.
  // The part for a released slice counts as taken.
  logic [SLICES-1:0] east_slices;
  logic [1:0][1:0]   offer;
  logic [1:0]        gone;

  always_comb begin
    east_slices = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (s % COLUMNS > COLUMN) begin
        east_slices[s] = 1'b1;
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_codeword
    logic                    stage_valid;
    logic                    stage_pop;
    logic [SPINE_BEAT_W-1:0] stage_beat;
    logic [SLICES-1:0]       dest;
    logic                    a_valid;
    logic [2:0]              a_slice;
    logic [7:0]              a_mask;
    logic                    a_close;
    logic [7:0]              b_mask;
    logic                    b_close;
    logic [63:0]             data;
    logic [1:0]              taken;
    logic [1:0]              accepted;
    logic [1:0]              named;
    logic                    onward;
    logic                    passed;
    logic                    forward;

    top_stage #(.WIDTH(SPINE_BEAT_W)) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .port_rst_n(rst_n),
      .scan_en(scan_en),
      .allow(1'b1),
      .in_valid(beat_valid_in[n]),
      .in_ready(beat_ready_in[n]),
      .in_data(beat_in[n]),
      .out_valid(stage_valid),
      .out_ready(stage_pop),
      .out_data(stage_beat)
    );

    assign {dest, a_valid, a_slice, a_mask, a_close, b_mask, b_close, data} = stage_beat;
    assign named = {dest[SOUTH], dest[NORTH]};
    assign onward = |(dest & east_slices);

    assign offer[n][0] = stage_valid && named[0] && !taken[0];
    assign offer[n][1] = stage_valid && named[1] && !taken[1];
    assign accepted = offer[n] & (llr_ready | gone);

    assign forward = stage_valid && onward && !passed;
    assign beat_valid_out[n] = forward;
    assign beat_out[n] = stage_beat;

    assign stage_pop = &(~named | taken | accepted) && (!onward || passed || beat_ready_out[n]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken <= '0;
        passed <= 1'b0;
      end else if (stage_valid && stage_pop) begin
        taken <= '0;
        passed <= 1'b0;
      end else begin
        taken <= taken | accepted;
        passed <= passed || (forward && beat_ready_out[n]);
      end
    end

    // Slice mask and close of this beat
    logic [1:0][7:0] mask;
    logic [1:0]      close;

    assign mask[0] = (a_valid && a_slice == 3'(NORTH)) ? a_mask : b_mask;
    assign mask[1] = (a_valid && a_slice == 3'(SOUTH)) ? a_mask : b_mask;
    assign close[0] = (a_valid && a_slice == 3'(NORTH)) ? a_close : b_close;
    assign close[1] = (a_valid && a_slice == 3'(SOUTH)) ? a_close : b_close;
  end

  // A slice belongs to one codeword at a time, and is given again only after
  // it has taken its block's last beat and the block has been read, drained
  // at the port and cleared, so no two beats in this column name it. The
  // payload is therefore picked by the beat that names it, taken or not,
  // which keeps the taken flags out of the data path.
  logic [1:0] from_second;

  assign from_second = {2{g_codeword[1].stage_valid}} & g_codeword[1].named;

  for (genvar h = 0; h < 2; h++) begin : g_slice
    assign llr_valid[h] = (offer[0][h] || offer[1][h]) && !gone[h];
    assign llr_data[h] = from_second[h] ? g_codeword[1].data : g_codeword[0].data;
    assign llr_mask[h] = from_second[h] ? g_codeword[1].mask[h] : g_codeword[0].mask[h];
    assign llr_close[h] = from_second[h] ? g_codeword[1].close[h] : g_codeword[0].close[h];
  end


  // Load stream
  // A beat for one of this column's slices goes to that slice, any other one
  // east. Beats for a released slice are dropped here and counted.
  logic                    load_stage_valid;
  logic                    load_stage_pop;
  logic [ADDR_W+68:0]      load_stage_beat;
  logic [2:0]              load_slice;
  logic [1:0]              load_named;
  logic                    load_drop;

  top_stage #(.WIDTH(ADDR_W + 69)) u_load_stage (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_valid(load_valid_in),
    .in_ready(load_ready_in),
    .in_data(load_beat_in),
    .out_valid(load_stage_valid),
    .out_ready(load_stage_pop),
    .out_data(load_stage_beat)
  );

  assign {load_slice, load_addr, load_last, load_empty, load_data} = load_stage_beat;
  assign load_named[0] = load_slice == 3'(NORTH);
  assign load_named[1] = load_slice == 3'(SOUTH);
  assign load_valid = {2{load_stage_valid}} & load_named & ~gone;
  assign load_valid_out = load_stage_valid && !(|load_named);
  assign load_beat_out = load_stage_beat;
  assign load_drop = load_stage_valid && |(load_named & gone);

  // The last column has no neighbour, and no beat reaches it for another column
  if (COLUMN == COLUMNS - 1) begin : g_load_end
    assign load_stage_pop = |(load_named & (load_ready | gone)) || !(|load_named);
  end else begin : g_load_on
    assign load_stage_pop = |(load_named & (load_ready | gone)) || (!(|load_named) && load_ready_out);
  end

  // A slice counts as gone from the release that it sees to its next start. A
  // release that comes with a start abandons that block, so it wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gone <= '0;
      dropped_out <= '0;
    end else begin
      gone <= (gone & ~{blk_valid_in[SOUTH], blk_valid_in[NORTH]}) | {blk_release_in[SOUTH], blk_release_in[NORTH]};
      dropped_out <= dropped_in + 3'(load_drop);
    end
  end

  // Drain collection
  // The east unit names the slice that drains and the one that drains next,
  // and this column passes their words east in that order. A local slice
  // with no older message left to pass here goes ahead of the beats from the
  // west. A next slice that must wait holds back until the current message's
  // last beat has passed from the west or left its other slice. A slice that
  // leaves done before its first word has gone sends nothing, so an abandon
  // beat goes east in place of its message.
  logic [1:0]              local_select;
  logic [1:0]              local_wait;
  logic [1:0]              started;
  logic [1:0]              ended;
  logic [1:0]              other_ended;
  logic [1:0]              ends_ahead;
  logic                    west_leaving;
  logic [1:0]              armed;
  logic [1:0]              active;
  logic [1:0]              ending;
  logic [1:0]              take;
  logic [1:0]              abandon;
  logic                    local_valid;
  logic                    local_ready;
  logic                    local_first;
  logic                    west_end;
  logic [ADDR_W+65:0]      local_beat;
  logic                    collect_valid;
  logic                    collect_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_out <= '0;
      select_wait_out <= '0;
    end else begin
      select_out <= select_in;
      select_wait_out <= select_wait_in;
    end
  end

  assign local_select = {select_out[SOUTH], select_out[NORTH]};
  assign local_wait = {select_wait_out[SOUTH], select_wait_out[NORTH]};
  assign other_ended = {ended[0], ended[1]};
  assign active = armed & ~(local_wait & ~other_ended & {2{ends_ahead == 2'd0}});
  assign local_first = |active;
  assign local_ready = collect_ready;
  assign drain_ready = active & {2{local_ready}};
  assign take = drain_valid & drain_ready;
  assign abandon = active & ~started & ~{st_q[1][1], st_q[0][1]} & ~drain_valid;
  assign local_valid = |(active & (drain_valid | abandon));
  assign ending = {2{local_ready}} & ((take & drain_last) | abandon);
  assign west_end = drain_valid_in && drain_ready_in && drain_beat_in[ADDR_W+64];

  always_comb begin
    if (active[1]) begin
      local_beat = {abandon[1], drain_last[1] || abandon[1], drain_addr[1], drain_data[1]};
    end else begin
      local_beat = {abandon[0], drain_last[0] || abandon[0], drain_addr[0], drain_data[0]};
    end
  end

  // armed is the selected slice whose message has not ended, kept in a
  // register of its own to shorten the path to the stage's ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      ended <= '0;
      armed <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (!local_select[h]) begin
          started[h] <= 1'b0;
          ended[h] <= 1'b0;
        end else begin
          if (local_ready) begin
            started[h] <= started[h] || take[h];
            ended[h] <= ended[h] || ending[h];
          end
        end
      end
      armed <= {select_in[SOUTH], select_in[NORTH]} & ~(local_select & (ended | ending));
    end
  end

  // Ends from the west
  // A west message's last beat can pass here before the next slice's select
  // arrives, so we count the ends that have passed of the west messages
  // still named in the registered select, and drop one when its name goes.
  // While a local slice waits, the one other named message is the current
  // one, so a count above zero means its end has passed.
  logic [SLICES-1:0] west_slices;

  always_comb begin
    west_slices = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (s % COLUMNS < COLUMN) begin
        west_slices[s] = 1'b1;
      end
    end
  end

  assign west_leaving = |(west_slices & select_out & ~select_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_ahead <= '0;
    end else begin
      ends_ahead <= ends_ahead + 2'(west_end) - 2'(west_leaving);
    end
  end

  assign collect_valid = local_first ? local_valid : drain_valid_in;
  assign drain_ready_in = collect_ready && !local_first;

  top_stage #(.WIDTH(ADDR_W + 66)) u_drain_stage (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_valid(collect_valid),
    .in_ready(collect_ready),
    .in_data(local_first ? local_beat : drain_beat_in),
    .out_valid(drain_valid_out),
    .out_ready(drain_ready_out),
    .out_data(drain_beat_out)
  );

  // Slice state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_q <= '0;
      west_out <= '0;
    end else begin
      st_q <= st;
      for (int s = 0; s < SLICES; s++) begin
        if (s == NORTH) begin
          west_out[s] <= st[0];
        end else if (s == SOUTH) begin
          west_out[s] <= st[1];
        end else if (s % COLUMNS > COLUMN) begin
          west_out[s] <= west_in[s];
        end else begin
          west_out[s] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    span_first_q <= span_first;
    span_count_q <= span_count;
    wspan_first_q <= wspan_first;
    wspan_count_q <= wspan_count;
  end

  // Read responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= rsp_valid[0] || rsp_valid[1];
    end
  end

  // The read word is held as its complement, which the spine's OR takes
  // from the flops' inverted outputs
  logic [63:0] column_data_inverted;

  always_ff @(posedge clk) begin
    column_err <= (rsp_valid[0] && rsp_err[0]) || (rsp_valid[1] && rsp_err[1]);
    column_data_inverted <= ~((rsp_valid[0] ? rsp_data[0] : 64'd0) | (rsp_valid[1] ? rsp_data[1] : 64'd0));
  end

  assign column_data = ~column_data_inverted;

endmodule
