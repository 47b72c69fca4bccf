// Slice allocator. A slice is free when it reports st_free and no block is
// assigned to it; after an assignment it counts as taken until it has left
// st_free and come back and the drain arbiter has ended the block, and after
// a RELEASE until its clear has ended. The two codewords take turns when both
// ask in one cycle, and a block with prior soft bits waits while the load
// path has no room for its request. The slice holds its llr_ready low until
// its set-up is done, so LLRs may be offered from the cycle after blk_valid.
// Slice state arrives through one to four column stages, and the taken state
// covers that delay.
module top_alloc
  import harq_pkg::*;
#(
  parameter int RECORD_W = 4 + PROC_W + BLOCK_W + ZC_W + K_W + FILL_W + NCB_W
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [1:0]                      want,
  output logic [1:0]                      grant,
  output logic [2:0]                      grant_slice,
  input  logic [1:0][E_W-1:0]             block_e,
  input  logic [1:0][NCB_W-1:0]           block_k0,
  input  logic [1:0][NCB_W-1:0]           block_ncb,
  input  logic [1:0][3:0]                 block_qm,
  input  logic [1:0][NCB_W-1:0]           block_fill_start,
  input  logic [1:0][FILL_W-1:0]          block_fill_len,
  input  logic [1:0]                      block_ndi,
  input  logic [1:0][PROC_W-1:0]          block_proc,
  input  logic [1:0][BLOCK_W-1:0]         block_index,
  input  logic [1:0]                      block_last,
  input  logic [1:0]                      block_bg,
  input  logic [1:0][ZC_W-1:0]            block_zc,
  input  logic [1:0][K_W-1:0]             block_k,
  input  logic [1:0][FILL_W-1:0]          block_fill,
  output logic [1:0]                      pace,

  input  logic [SLICES-1:0]               release_slices,
  input  logic [1:0][SLICES-1:0]          drop_slices,
  input  logic [SLICES-1:0]               drained,
  input  logic [SLICES-1:0]               st_free,
  input  logic [SLICES-1:0]               st_done,
  input  logic [SLICES-1:0]               st_busy,
  input  logic [SLICES-1:0]               st_err,
  output logic [SLICES-1:0]               free_q,
  output logic [SLICES-1:0]               done_q,
  output logic [SLICES-1:0]               busy_q,
  output logic [SLICES-1:0]               err_q,

  output logic [SLICES-1:0]               blk_valid,
  output logic [E_W-1:0]                  blk_e,
  output logic [NCB_W-1:0]                blk_k0,
  output logic [NCB_W-1:0]                blk_ncb,
  output logic [3:0]                      blk_qm,
  output logic [NCB_W-1:0]                blk_fill_start,
  output logic [FILL_W-1:0]               blk_fill_len,
  output logic                            blk_ndi,
  output logic [SLICES-1:0]               blk_release,

  output logic                            load_push,
  output logic [TAG_W-2:0]                load_push_tag,
  output logic [2:0]                      load_push_slice,
  output logic [SLICES-1:0]               load_push_wait,
  input  logic                            load_room,
  output logic [SLICES-1:0]               holding,

  output logic [RECORD_W-1:0]             record
);

  logic [SLICES-1:0] owned;
  logic [SLICES-1:0] kept;
  logic [SLICES-1:0] left_free;
  logic [SLICES-1:0] draining;
  logic [SLICES-1:0] settling;
  logic [3:0]        settle_count;
  logic [SLICES-1:0] available;
  logic [SLICES-1:0] pool;
  logic [3:0]        pool_count;
  logic              any_available;
  logic              turn;
  logic              winner;
  logic              granted;

  // Slice state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      done_q <= '0;
      busy_q <= '0;
      err_q <= '0;
    end else begin
      free_q <= st_free;
      done_q <= st_done;
      busy_q <= st_busy;
      err_q <= st_err;
    end
  end

  // Lowest available slice
  // st_free and drained come from the registers of the westmost column stage,
  // which stands next to this unit, so the grant takes them without a
  // register of its own.
  assign available = st_free & ~kept;
  assign any_available = |available;

  always_comb begin
    grant_slice = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (available[s]) begin
        grant_slice = 3'(s);
      end
    end
  end

  // Round robin between the codewords
  // A block with prior soft bits also needs room for its load request.
  logic [1:0] ask;

  assign ask = want & (block_ndi | {2{load_room}});
  assign grant[0] = ask[0] && any_available && (!ask[1] || !turn);
  assign grant[1] = ask[1] && any_available && (!ask[0] || turn);
  assign granted = |grant;
  assign winner = grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (granted) begin
      turn <= !winner;
    end
  end

  // Pacing near the end of free slices
  // An assignment that leaves fewer than two slices free or clearing, with
  // their drain messages sent, one for each codeword's next block, holds its
  // codeword to 15 beats in 16 until a later assignment of that codeword
  // leaves two or more. A clearing slice is free within 256 cycles, and at 15
  // in 16 the decoder and the drain gain about 6% of each block time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_count <= '0;
      pace <= '0;
    end else begin
      pool_count <= 4'($countones(pool));
      for (int n = 0; n < 2; n++) begin
        if (grant[n]) begin
          pace[n] <= pool_count < 4'd3;
        end
      end
    end
  end

  // Ownership
  // A block's slice stays taken until the drain arbiter has ended the block
  // (drained), so a load request held by it leaves only after its message
  // has reached the store. A RELEASE takes the slice too. The state seen here
  // lags a release by up to 12 cycles, in which the end of an earlier clear
  // can still show the slice free, so a released slice counts as having left
  // st_free only 16 cycles after the release. A slice that is free again
  // with its block drained can be given a cycle before owned clears (kept
  // low).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (|release_slices) begin
      settle_count <= 4'd15;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_state
    logic assign_here;

    assign assign_here = granted && grant_slice == s;
    assign kept[s] = owned[s] && !(left_free[s] && st_free[s] && (!draining[s] || drained[s]));
    assign pool[s] = (free_q[s] || (!done_q[s] && !busy_q[s])) && !(owned[s] && (!left_free[s] || draining[s]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owned[s] <= 1'b0;
        left_free[s] <= 1'b0;
        draining[s] <= 1'b0;
        settling[s] <= 1'b0;
      end else begin
        if (release_slices[s]) begin
          settling[s] <= 1'b1;
        end else if (settle_count == 4'd0) begin
          settling[s] <= 1'b0;
        end
        if (assign_here) begin
          draining[s] <= 1'b1;
        end else if (drained[s]) begin
          draining[s] <= 1'b0;
        end
        if (assign_here || release_slices[s]) begin
          owned[s] <= 1'b1;
          left_free[s] <= 1'b0;
        end else if (owned[s] && !free_q[s] && !settling[s]) begin
          left_free[s] <= 1'b1;
        end else if (owned[s] && left_free[s] && free_q[s] && (!draining[s] || drained[s])) begin
          owned[s] <= 1'b0;
        end
      end
    end
  end

  // Block start to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= '0;
      blk_release <= '0;
    end else begin
      blk_valid <= granted ? SLICES'(1) << grant_slice : '0;
      blk_release <= release_slices | drop_slices[0] | drop_slices[1];
    end
  end

  // Record of the block for the descriptor and the drain, which travels east
  // beside blk_valid
  logic grant_clk;

  clock_gate u_grant_gate (
    .clk(clk),
    .enable(granted),
    .test_en(scan_en),
    .gated_clk(grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    record <= {winner, block_proc[winner], block_index[winner], block_last[winner], block_ndi[winner],
               block_bg[winner], block_zc[winner], block_k[winner], block_fill[winner], block_ncb[winner]};
  end

  always_ff @(posedge grant_clk) begin
    blk_e <= block_e[winner];
    blk_k0 <= block_k0[winner];
    blk_ncb <= block_ncb[winner];
    blk_qm <= block_qm[winner];
    blk_fill_start <= block_fill_start[winner];
    blk_fill_len <= block_fill_len[winner];
    blk_ndi <= block_ndi[winner];
  end

  // Load request in assignment order
  assign load_push = granted && !block_ndi[winner];
  assign load_push_tag = {winner, block_proc[winner], block_index[winner]};
  assign load_push_slice = grant_slice;

  // Slices that still hold an older block with the request's tag
  // The load waits until each is free again, which is after its drain has
  // reached the store, so the answer holds that transmission.
  logic [SLICES-1:0]              tag_cw;
  logic [SLICES-1:0][PROC_W-1:0]  tag_proc;
  logic [SLICES-1:0][BLOCK_W-1:0] tag_block;

  for (genvar s = 0; s < SLICES; s++) begin : g_same
    logic tag_clk;

    clock_gate u_tag_gate (
      .clk(clk),
      .enable(granted && grant_slice == s),
      .test_en(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_cw[s] <= winner;
      tag_proc[s] <= block_proc[winner];
      tag_block[s] <= block_index[winner];
    end

    assign load_push_wait[s] = kept[s] && tag_cw[s] == winner && tag_proc[s] == block_proc[winner]
                               && tag_block[s] == block_index[winner];
  end

  // A held load request lets go in the cycle in which its slice can be given
  // again, since a waiting block may take the slice in that cycle and keep
  // owned set
  assign holding = kept;

endmodule
