// Shared sizes and field layouts of the soft-bit combining buffer
package harq_pkg;

  // Array shape
  localparam int SLICES = 8;
  localparam int BANKS = 8;
  localparam int BANK_DEPTH = 256;
  localparam int WORD_LLRS = 16;
  localparam int CODE_BITS = 4;
  localparam int WORDS = BANKS * BANK_DEPTH;
  localparam int LANES = 8;

  // Field widths
  localparam int TBS_W = 21;
  localparam int G_W = 21;
  localparam int E_W = 21;
  localparam int NCB_W = 15;
  localparam int FILL_W = 14;
  localparam int ADDR_W = 11;
  localparam int COUNT_W = 12;
  localparam int PROC_W = 4;
  localparam int BLOCK_W = 8;
  localparam int ZC_W = 9;
  localparam int K_W = 14;
  localparam int TAG_W = 1 + 1 + PROC_W + BLOCK_W;

  // Spine beat of one codeword: {dest, a_valid, a_slice, a_mask, a_close, b_mask, b_close, data}
  localparam int SPINE_BEAT_W = SLICES + 1 + 3 + LANES + 1 + LANES + 1 + 64;
  localparam int COLUMNS = SLICES / 2;

  // Scan: the top's own chains are 26 on clk and one on pclk, the last. 15,094 flops on
  // clk need 26 chains to stay within 600 flops each.
  localparam int SLICE_CHAINS = 12;
  localparam int TOP_CHAINS = 27;
  localparam int SCAN_PORTS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Header beat on llrN_data while llrN_hdr is high
  localparam int HDR_TBS_LSB = 0;
  localparam int HDR_QM_LSB = 21;
  localparam int HDR_LAYERS_LSB = 25;
  localparam int HDR_RV_LSB = 28;
  localparam int HDR_BG_BIT = 30;
  localparam int HDR_NDI_BIT = 31;
  localparam int HDR_G_LSB = 32;
  localparam int HDR_PROC_LSB = 53;
  localparam int HDR_RSVD_LSB = 57;

  // Load request tag {flush, codeword, process, block}, with a flush's count
  // in the block field
  localparam int FLUSH_COUNT_W = BLOCK_W;
  localparam int TAG_BLOCK_LSB = 0;
  localparam int TAG_PROC_LSB = 8;
  localparam int TAG_CW_BIT = 12;
  localparam int TAG_FLUSH_BIT = 13;

  // APB register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_LBRM = 12'h004;
  localparam logic [11:0] REG_THRESH_LO = 12'h008;
  localparam logic [11:0] REG_THRESH_HI = 12'h00C;
  localparam logic [11:0] REG_LEVEL_LO = 12'h010;
  localparam logic [11:0] REG_LEVEL_HI = 12'h014;
  localparam logic [11:0] REG_RELEASE = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_HDR_REJECT = 12'h030;
  localparam logic [11:0] REG_SHORT = 12'h034;
  localparam logic [11:0] REG_LONG = 12'h038;
  localparam logic [11:0] REG_STALE = 12'h03C;
  localparam logic [11:0] REG_RD_ERR = 12'h040;
  localparam logic [11:0] REG_ID = 12'h0FC;
  localparam logic [31:0] ID_VALUE = 32'h4841_5101;

  // Quantizer defaults: linear magnitude of each 3-bit index, and the
  // least magnitude that maps to index m (m = 1 to 7)
  localparam logic [55:0] LEVEL_RESET = {7'd96, 7'd64, 7'd40, 7'd24, 7'd12, 7'd6, 7'd2, 7'd0};
  localparam logic [48:0] THRESH_RESET = {7'd80, 7'd52, 7'd32, 7'd18, 7'd9, 7'd4, 7'd1};

endpackage
