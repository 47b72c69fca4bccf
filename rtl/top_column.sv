// Spine stage of one slice column (slices COLUMN and COLUMN + 4). Settings,
// block starts and the two LLR streams pass through it on their way east,
// each codeword's beat in an elastic stage whose ready is a register, so no
// handshake spans more than one column. Slice state and read responses are
// registered here on their way back.
module top_column
  import harq_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Settings
  input  logic [48:0]                      thresh_in,
  input  logic [55:0]                      level_in,
  output logic [48:0]                      thresh,
  output logic [55:0]                      level,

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

  // Settings and block starts
  always_ff @(posedge clk) begin
    thresh <= thresh_in;
    level <= level_in;
  end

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
    blk_e <= blk_e_in;
    blk_k0 <= blk_k0_in;
    blk_ncb <= blk_ncb_in;
    blk_qm <= blk_qm_in;
    blk_fill_start <= blk_fill_start_in;
    blk_fill_len <= blk_fill_len_in;
    blk_ndi <= blk_ndi_in;
  end

  // LLR streams
  // A beat leaves the stage once each of this column's slices that it names
  // has taken it and, if it names a slice further east, the next column has.
  logic [SLICES-1:0] east_slices;
  logic [1:0][1:0]   offer;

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
    assign accepted = offer[n] & llr_ready;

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

  // A slice belongs to one codeword at a time, so the offers never overlap
  for (genvar h = 0; h < 2; h++) begin : g_slice
    assign llr_valid[h] = offer[0][h] || offer[1][h];
    assign llr_data[h] = offer[1][h] ? g_codeword[1].data : g_codeword[0].data;
    assign llr_mask[h] = offer[1][h] ? g_codeword[1].mask[h] : g_codeword[0].mask[h];
    assign llr_close[h] = offer[1][h] ? g_codeword[1].close[h] : g_codeword[0].close[h];
  end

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

  always_ff @(posedge clk) begin
    column_err <= (rsp_valid[0] && rsp_err[0]) || (rsp_valid[1] && rsp_err[1]);
    column_data <= (rsp_valid[0] ? rsp_data[0] : 64'd0) | (rsp_valid[1] ? rsp_data[1] : 64'd0);
  end

endmodule
