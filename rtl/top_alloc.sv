// Slice allocator. A slice is free when it reports st_free and no block is
// assigned to it; after an assignment it counts as taken until it has left
// st_free and come back. The two codewords take turns when both ask in one
// cycle. The slice holds its llr_ready low until its set-up is done, so LLRs
// may be offered from the cycle after blk_valid. Slice state arrives through
// one to four column stages, and the taken state covers that delay.
module top_alloc
  import harq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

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
  output logic [SLICES-1:0]               holding,

  input  logic                            scan_en,
  output logic [SLICES-1:0]               table_cw,
  output logic [SLICES-1:0][PROC_W-1:0]   table_proc,
  output logic [SLICES-1:0][BLOCK_W-1:0]  table_block,
  output logic [SLICES-1:0]               table_last,
  output logic [SLICES-1:0]               table_ndi,
  output logic [SLICES-1:0]               table_bg,
  output logic [SLICES-1:0][ZC_W-1:0]     table_zc,
  output logic [SLICES-1:0][K_W-1:0]      table_k,
  output logic [SLICES-1:0][FILL_W-1:0]   table_fill,
  output logic [SLICES-1:0][NCB_W-1:0]    table_ncb
);

  logic [SLICES-1:0] owned;
  logic [SLICES-1:0] left_free;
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
  assign available = free_q & ~owned;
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
  assign grant[0] = want[0] && any_available && (!want[1] || !turn);
  assign grant[1] = want[1] && any_available && (!want[0] || turn);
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
  // An assignment that leaves fewer than two slices free or clearing, one for
  // each codeword's next block, holds its codeword to 15 beats in 16 until a
  // later assignment of that codeword leaves two or more. A clearing slice is
  // free within 256 cycles, inside the shortest 256QAM block (760 cycles), and
  // at 15 in 16 the decoder and the drain gain about 6% of each block time.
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
  for (genvar s = 0; s < SLICES; s++) begin : g_state
    logic assign_here;

    assign assign_here = granted && grant_slice == s;
    assign pool[s] = (free_q[s] || (!done_q[s] && !busy_q[s])) && !(owned[s] && !left_free[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owned[s] <= 1'b0;
        left_free[s] <= 1'b0;
      end else begin
        if (assign_here) begin
          owned[s] <= 1'b1;
          left_free[s] <= 1'b0;
        end else if (owned[s] && !free_q[s]) begin
          left_free[s] <= 1'b1;
        end else if (owned[s] && left_free[s] && free_q[s]) begin
          owned[s] <= 1'b0;
        end
      end
    end

    // Block record for the descriptor and the drain
    logic table_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(assign_here),
      .test_en(scan_en),
      .gated_clk(table_clk)
    );

    logic              cw_q;
    logic [PROC_W-1:0] proc_q;
    logic [BLOCK_W-1:0] block_q;
    logic              last_q;
    logic              ndi_q;
    logic              bg_q;
    logic [ZC_W-1:0]   zc_q;
    logic [K_W-1:0]    k_q;
    logic [FILL_W-1:0] fill_q;
    logic [NCB_W-1:0]  ncb_q;

    always_ff @(posedge table_clk) begin
      cw_q <= winner;
      proc_q <= block_proc[winner];
      block_q <= block_index[winner];
      last_q <= block_last[winner];
      ndi_q <= block_ndi[winner];
      bg_q <= block_bg[winner];
      zc_q <= block_zc[winner];
      k_q <= block_k[winner];
      fill_q <= block_fill[winner];
      ncb_q <= block_ncb[winner];
    end

    assign table_cw[s] = cw_q;
    assign table_proc[s] = proc_q;
    assign table_block[s] = block_q;
    assign table_last[s] = last_q;
    assign table_ndi[s] = ndi_q;
    assign table_bg[s] = bg_q;
    assign table_zc[s] = zc_q;
    assign table_k[s] = k_q;
    assign table_fill[s] = fill_q;
    assign table_ncb[s] = ncb_q;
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

  always_ff @(posedge clk) begin
    if (granted) begin
      blk_e <= block_e[winner];
      blk_k0 <= block_k0[winner];
      blk_ncb <= block_ncb[winner];
      blk_qm <= block_qm[winner];
      blk_fill_start <= block_fill_start[winner];
      blk_fill_len <= block_fill_len[winner];
      blk_ndi <= block_ndi[winner];
    end
  end

  // Load request in assignment order
  assign load_push = granted && !block_ndi[winner];
  assign load_push_tag = {winner, block_proc[winner], block_index[winner]};
  assign load_push_slice = grant_slice;

  // Slices that still hold an older block with the request's tag
  // The load waits until each is free again. Its drain may not have reached
  // the store yet, and the answer would then miss that transmission.
  for (genvar s = 0; s < SLICES; s++) begin : g_same
    assign load_push_wait[s] = owned[s] && table_cw[s] == winner && table_proc[s] == block_proc[winner]
                               && table_block[s] == block_index[winner];
  end

  assign holding = owned;

endmodule
