// Soft-bit combining buffer, top level. Two ingress paths parse and split
// the codeword streams into code blocks, the allocator gives every block a
// slice, and the spine carries LLRs, prior soft bits and block starts west to
// east and read and drain data back east. Settings, block starts and records,
// invalidates, LLRs, prior soft bits, drain words, slice state and read
// responses pass a register stage at every column (g_col), and the read path
// has its mid-spine stage in u_spine. Sent invalidates, drained blocks and
// dropped load beats return west through the same column stages. The APB
// settings cross to the core through a request/acknowledge handshake.
module harq_buffer
  import harq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  preset_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out,

  input  logic                  llr0_valid,
  output logic                  llr0_ready,
  input  logic                  llr0_hdr,
  input  logic                  llr0_last,
  input  logic [63:0]           llr0_data,
  input  logic                  llr1_valid,
  output logic                  llr1_ready,
  input  logic                  llr1_hdr,
  input  logic                  llr1_last,
  input  logic [63:0]           llr1_data,

  output logic                  load_req_valid,
  input  logic                  load_req_ready,
  output logic [TAG_W-1:0]      load_req_tag,
  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic                  load_last,
  input  logic                  load_empty,
  input  logic [63:0]           load_data,
  input  logic [ADDR_W-1:0]     load_addr,
  input  logic [TAG_W-1:0]      load_tag,

  input  logic                  dec_req_valid,
  output logic                  dec_req_ready,
  input  logic [2:0]            dec_req_slice,
  input  logic [ADDR_W-1:0]     dec_req_addr,
  input  logic                  dec_req_last,
  output logic                  dec_rsp_valid,
  output logic                  dec_rsp_err,
  output logic [127:0]          dec_rsp_data,
  output logic                  dec_cb_valid,
  input  logic                  dec_cb_ready,
  output logic [2:0]            dec_cb_slice,
  output logic                  dec_cb_cw,
  output logic [PROC_W-1:0]     dec_cb_proc,
  output logic [BLOCK_W-1:0]    dec_cb_block,
  output logic                  dec_cb_last,
  output logic                  dec_cb_err,
  output logic                  dec_cb_bg,
  output logic [ZC_W-1:0]       dec_cb_zc,
  output logic [K_W-1:0]        dec_cb_k,
  output logic [FILL_W-1:0]     dec_cb_fill,
  output logic [NCB_W-1:0]      dec_cb_ncb,
  output logic [ADDR_W-1:0]     dec_cb_span_first,
  output logic [COUNT_W-1:0]    dec_cb_span_count,

  output logic                  drain_valid,
  input  logic                  drain_ready,
  output logic                  drain_last,
  output logic                  drain_inval,
  output logic                  drain_cw,
  output logic [PROC_W-1:0]     drain_proc,
  output logic [BLOCK_W-1:0]    drain_block,
  output logic                  drain_ndi,
  output logic [ADDR_W-1:0]     drain_addr,
  output logic [ADDR_W-1:0]     drain_span_first,
  output logic [COUNT_W-1:0]    drain_span_count,
  output logic [63:0]           drain_data,

  input  logic                  apb_sel,
  input  logic                  apb_enable,
  input  logic                  apb_write,
  input  logic [11:0]           apb_addr,
  input  logic [31:0]           apb_wdata,
  output logic [31:0]           apb_rdata,
  output logic                  apb_ready,
  output logic                  apb_slverr
);

  localparam int RECORD_W = 4 + PROC_W + BLOCK_W + ZC_W + K_W + FILL_W + NCB_W;

  // Resets: west and east logic, the settings crossing, one per slice column,
  // the mid-spine stage
  logic [7:0] core_rst_n;
  logic [0:0] apb_rst_n;
  logic       core_port_rst_n;
  logic       apb_port_rst_n;
  logic       west_rst_n;
  logic       east_rst_n;
  logic       spine_rst_n;
  logic       cfg_rst_n;
  logic [3:0] column_rst_n;

  top_reset #(.COPIES(8)) u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(core_port_rst_n),
    .rst_n_out(core_rst_n)
  );

  top_reset #(.COPIES(1)) u_apb_reset (
    .clk(pclk),
    .rst_n(preset_n),
    .port_rst_n(apb_port_rst_n),
    .rst_n_out(apb_rst_n)
  );

  assign west_rst_n = core_rst_n[0];
  assign east_rst_n = core_rst_n[1];
  assign cfg_rst_n = core_rst_n[2];
  assign column_rst_n = core_rst_n[6:3];
  assign spine_rst_n = core_rst_n[7];

  // Settings crossing
  logic              request;
  logic              acknowledge;
  logic [134:0]      held;
  logic [151:0]      core_status;
  logic              configured;
  logic              lbrm_enable;
  logic [TBS_W-1:0]  lbrm_tbs;
  logic [TBS_W:0]    lbrm_limit;
  logic [48:0]       cfg_thresh;
  logic [55:0]       cfg_level;
  logic [SLICES-1:0] release_slices;

  top_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n[0]),
    .port_rst_n(apb_port_rst_n),
    .scan_en(scan_en),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .request(request),
    .acknowledge(acknowledge),
    .held(held),
    .core_status(core_status)
  );

  // Slice state, events
  logic [SLICES-1:0] free_q;
  logic [SLICES-1:0] done_q;
  logic [SLICES-1:0] busy_q;
  logic [SLICES-1:0] err_q;
  logic [1:0]        reject_event;
  logic [1:0]        short_event;
  logic [1:0]        long_event;
  logic [1:0]        stale_event;
  logic              error_event;

  top_cfg u_cfg (
    .clk(clk),
    .rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .apb_reset_n(preset_n),
    .request(request),
    .acknowledge(acknowledge),
    .held(held),
    .configured(configured),
    .lbrm_enable(lbrm_enable),
    .lbrm_tbs(lbrm_tbs),
    .lbrm_limit(lbrm_limit),
    .thresh(cfg_thresh),
    .level(cfg_level),
    .release_slices(release_slices),
    .free(free_q),
    .done(done_q),
    .busy(busy_q),
    .reject_event(reject_event),
    .short_event(short_event),
    .long_event(long_event),
    .stale_event(stale_event),
    .stale_dropped(chain_dropped[0]),
    .error_event(chain_read_error[0]),
    .status(core_status)
  );

  // Ingress and splitters, one per codeword
  logic [1:0]                     stream_valid;
  logic [1:0]                     stream_ready;
  logic [1:0]                     stream_hdr;
  logic [1:0]                     stream_last;
  logic [1:0][63:0]               stream_data;

  assign stream_valid = {llr1_valid, llr0_valid};
  assign stream_hdr = {llr1_hdr, llr0_hdr};
  assign stream_last = {llr1_last, llr0_last};
  assign stream_data = {llr1_data, llr0_data};
  assign llr0_ready = stream_ready[0];
  assign llr1_ready = stream_ready[1];

  logic [1:0]                     want;
  logic [1:0]                     grant;
  logic [2:0]                     grant_slice;
  logic [1:0]                     pace;
  logic [2*16-1:0]                invalidate_pending;
  logic [1:0][E_W-1:0]            block_e;
  logic [1:0][NCB_W-1:0]          block_k0;
  logic [1:0][NCB_W-1:0]          block_ncb;
  logic [1:0][3:0]                block_qm;
  logic [1:0][NCB_W-1:0]          block_fill_start;
  logic [1:0][FILL_W-1:0]         block_fill_len;
  logic [1:0]                     block_ndi;
  logic [1:0][PROC_W-1:0]         block_proc;
  logic [1:0][BLOCK_W-1:0]        block_index;
  logic [1:0]                     block_last;
  logic [1:0]                     block_bg;
  logic [1:0][ZC_W-1:0]           block_zc;
  logic [1:0][K_W-1:0]            block_k;
  logic [1:0][FILL_W-1:0]         block_fill;
  logic [1:0]                     invalidate;
  logic [1:0][SLICES-1:0]         drop_slices;
  logic [SLICES-1:0]              blk_release;
  logic [1:0][PROC_W-1:0]         invalidate_proc;
  logic [2*16-1:0]                invalidate_lost;
  logic [1:0]                     header_open;
  logic [1:0]                     split_valid;
  logic [1:0][SPINE_BEAT_W-1:0]   split_beat;
  logic [1:0]                     split_ready;

  for (genvar n = 0; n < 2; n++) begin : g_codeword
    logic               head_valid;
    logic               head_header;
    logic               head_last;
    logic [63:0]        head_data;
    logic               head_pop;
    logic               parse_valid;
    logic               parse_reject;
    logic               parse_ndi;
    logic [PROC_W-1:0]  parse_proc;
    logic               parse_bg;
    logic [3:0]         parse_qm;
    logic [8:0]         parse_blocks;
    logic [8:0]         parse_short_blocks;
    logic [E_W-1:0]     parse_e_short;
    logic [5:0]         parse_symbol_bits;
    logic [NCB_W-1:0]   parse_k0;
    logic [NCB_W-1:0]   parse_ncb;
    logic [ZC_W-1:0]    parse_zc;
    logic [K_W-1:0]     parse_k;
    logic [FILL_W-1:0]  parse_fill;
    logic [NCB_W-1:0]   parse_fill_start;
    logic [FILL_W-1:0]  parse_fill_len;
    logic               parse_take;

    top_ingress u_ingress (
      .clk(clk),
      .rst_n(west_rst_n),
      .port_rst_n(core_port_rst_n),
      .scan_en(scan_en),
      .enable(configured),
      .pace(pace[n]),
      .llr_valid(stream_valid[n]),
      .llr_ready(stream_ready[n]),
      .llr_hdr(stream_hdr[n]),
      .llr_last(stream_last[n]),
      .llr_data(stream_data[n]),
      .lbrm_enable(lbrm_enable),
      .lbrm_tbs(lbrm_tbs),
      .lbrm_limit(lbrm_limit),
      .head_valid(head_valid),
      .head_header(head_header),
      .head_last(head_last),
      .head_data(head_data),
      .head_pop(head_pop),
      .parse_valid(parse_valid),
      .parse_reject(parse_reject),
      .parse_ndi(parse_ndi),
      .parse_proc(parse_proc),
      .parse_bg(parse_bg),
      .parse_qm(parse_qm),
      .parse_blocks(parse_blocks),
      .parse_short_blocks(parse_short_blocks),
      .parse_e_short(parse_e_short),
      .parse_symbol_bits(parse_symbol_bits),
      .parse_k0(parse_k0),
      .parse_ncb(parse_ncb),
      .parse_zc(parse_zc),
      .parse_k(parse_k),
      .parse_fill(parse_fill),
      .parse_fill_start(parse_fill_start),
      .parse_fill_len(parse_fill_len),
      .parse_take(parse_take),
      .invalidate_lost(invalidate_lost[16*n +: 16]),
      .header_open(header_open[n]),
      .reject_event(reject_event[n])
    );

    top_split u_split (
      .clk(clk),
      .rst_n(west_rst_n),
      .scan_en(scan_en),
      .head_valid(head_valid),
      .head_header(head_header),
      .head_last(head_last),
      .head_data(head_data),
      .head_pop(head_pop),
      .parse_valid(parse_valid),
      .parse_reject(parse_reject),
      .parse_ndi(parse_ndi),
      .parse_proc(parse_proc),
      .parse_bg(parse_bg),
      .parse_qm(parse_qm),
      .parse_blocks(parse_blocks),
      .parse_short_blocks(parse_short_blocks),
      .parse_e_short(parse_e_short),
      .parse_symbol_bits(parse_symbol_bits),
      .parse_k0(parse_k0),
      .parse_ncb(parse_ncb),
      .parse_zc(parse_zc),
      .parse_k(parse_k),
      .parse_fill(parse_fill),
      .parse_fill_start(parse_fill_start),
      .parse_fill_len(parse_fill_len),
      .parse_take(parse_take),
      .want(want[n]),
      .grant(grant[n]),
      .grant_slice(grant_slice),
      .pending(invalidate_pending[16*n +: 16]),
      .released(blk_release),
      .block_e(block_e[n]),
      .block_k0(block_k0[n]),
      .block_ncb(block_ncb[n]),
      .block_qm(block_qm[n]),
      .block_fill_start(block_fill_start[n]),
      .block_fill_len(block_fill_len[n]),
      .block_ndi(block_ndi[n]),
      .block_proc(block_proc[n]),
      .block_index(block_index[n]),
      .block_last(block_last[n]),
      .block_bg(block_bg[n]),
      .block_zc(block_zc[n]),
      .block_k(block_k[n]),
      .block_fill(block_fill[n]),
      .invalidate(invalidate[n]),
      .invalidate_proc(invalidate_proc[n]),
      .short_event(short_event[n]),
      .long_event(long_event[n]),
      .drop_slices(drop_slices[n]),
      .llr_valid(split_valid[n]),
      .llr_beat(split_beat[n]),
      .llr_ready(split_ready[n])
    );
  end

  // Allocator and block starts
  logic [SLICES-1:0]              st_free;
  logic [SLICES-1:0]              st_done;
  logic [SLICES-1:0]              st_busy;
  logic [SLICES-1:0]              st_err;
  logic [SLICES-1:0]              blk_valid;
  logic [E_W-1:0]                 blk_e;
  logic [NCB_W-1:0]               blk_k0;
  logic [NCB_W-1:0]               blk_ncb;
  logic [3:0]                     blk_qm;
  logic [NCB_W-1:0]               blk_fill_start;
  logic [FILL_W-1:0]              blk_fill_len;
  logic                           blk_ndi;
  logic                           load_push;
  logic [TAG_W-2:0]               load_push_tag;
  logic [2:0]                     load_push_slice;
  logic [SLICES-1:0]              load_push_wait;
  logic                           load_room;
  logic [SLICES-1:0]              holding;
  logic [RECORD_W-1:0]            record;
  logic [COLUMNS:0][SLICES-1:0]   chain_drained;

  top_alloc u_alloc (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .want(want),
    .grant(grant),
    .grant_slice(grant_slice),
    .block_e(block_e),
    .block_k0(block_k0),
    .block_ncb(block_ncb),
    .block_qm(block_qm),
    .block_fill_start(block_fill_start),
    .block_fill_len(block_fill_len),
    .block_ndi(block_ndi),
    .block_proc(block_proc),
    .block_index(block_index),
    .block_last(block_last),
    .block_bg(block_bg),
    .block_zc(block_zc),
    .block_k(block_k),
    .block_fill(block_fill),
    .pace(pace),
    .release_slices(release_slices),
    .drop_slices(drop_slices),
    .drained(chain_drained[0]),
    .st_free(st_free),
    .st_done(st_done),
    .st_busy(st_busy),
    .st_err(st_err),
    .free_q(free_q),
    .done_q(done_q),
    .busy_q(busy_q),
    .err_q(err_q),
    .blk_valid(blk_valid),
    .blk_e(blk_e),
    .blk_k0(blk_k0),
    .blk_ncb(blk_ncb),
    .blk_qm(blk_qm),
    .blk_fill_start(blk_fill_start),
    .blk_fill_len(blk_fill_len),
    .blk_ndi(blk_ndi),
    .blk_release(blk_release),
    .load_push(load_push),
    .load_push_tag(load_push_tag),
    .load_push_slice(load_push_slice),
    .load_push_wait(load_push_wait),
    .load_room(load_room),
    .holding(holding),
    .record(record)
  );

  // Block table at the east, and sent invalidates
  logic [SLICES-1:0]                    table_cw;
  logic [SLICES-1:0][PROC_W-1:0]        table_proc;
  logic [SLICES-1:0][BLOCK_W-1:0]       table_block;
  logic [SLICES-1:0]                    table_last;
  logic [SLICES-1:0]                    table_bg;
  logic [SLICES-1:0][ZC_W-1:0]          table_zc;
  logic [SLICES-1:0][K_W-1:0]           table_k;
  logic [SLICES-1:0][FILL_W-1:0]        table_fill;
  logic [SLICES-1:0][NCB_W-1:0]         table_ncb;
  logic                                 drain_invalidate_sent;
  logic [4:0]                           drain_invalidate_target;

  // Chain inputs: index 0 from the west units, k + 1 from column k
  logic [COLUMNS:0][48:0]                chain_north_thresh;
  logic [COLUMNS:0][55:0]                chain_north_level;
  logic [COLUMNS:0][48:0]                chain_south_thresh;
  logic [COLUMNS:0][55:0]                chain_south_level;
  logic [COLUMNS:0][SLICES-1:0]          chain_blk_valid;
  logic [COLUMNS:0][SLICES-1:0]          chain_blk_release;
  logic [COLUMNS:0][E_W-1:0]             chain_blk_e;
  logic [COLUMNS:0][NCB_W-1:0]           chain_blk_k0;
  logic [COLUMNS:0][NCB_W-1:0]           chain_blk_ncb;
  logic [COLUMNS:0][3:0]                 chain_blk_qm;
  logic [COLUMNS:0][NCB_W-1:0]           chain_blk_fill_start;
  logic [COLUMNS:0][FILL_W-1:0]          chain_blk_fill_len;
  logic [COLUMNS:0]                      chain_blk_ndi;
  logic [COLUMNS:0][1:0]                 chain_beat_valid;
  logic [COLUMNS:0][1:0]                 chain_beat_ready;
  logic [COLUMNS:0][1:0][SPINE_BEAT_W-1:0] chain_beat;
  logic [COLUMNS:0][SLICES-1:0][3:0]     chain_west;
  logic [COLUMNS:0][RECORD_W-1:0]        chain_record;
  logic [COLUMNS:0][1:0]                 chain_invalidate;
  logic [COLUMNS:0][1:0][PROC_W-1:0]     chain_invalidate_proc;
  logic [COLUMNS:0][SLICES-1:0]          chain_select;
  logic [COLUMNS:0][SLICES-1:0]          chain_select_wait;
  logic [COLUMNS:0]                      chain_drain_valid;
  logic [COLUMNS:0]                      chain_drain_ready;
  logic [COLUMNS:0][ADDR_W+65:0]         chain_drain_beat;
  logic [COLUMNS:0]                      chain_load_valid;
  logic [COLUMNS:0]                      chain_load_ready;
  logic [COLUMNS:0][ADDR_W+68:0]         chain_load_beat;
  logic [COLUMNS:0][2:0]                 chain_dropped;
  logic [COLUMNS:0]                      chain_sent;
  logic [COLUMNS:0][4:0]                 chain_sent_target;
  logic [COLUMNS:0]                      chain_read_error;

  // Load path
  logic [SLICES-1:0]                slice_load_valid;
  logic [SLICES-1:0]                slice_load_ready;
  logic [COLUMNS-1:0]               slice_load_last;
  logic [COLUMNS-1:0]               slice_load_empty;
  logic [COLUMNS-1:0][63:0]         slice_load_data;
  logic [COLUMNS-1:0][ADDR_W-1:0]   slice_load_addr;

  top_load u_load (
    .clk(clk),
    .rst_n(west_rst_n),
    .port_rst_n(core_port_rst_n),
    .preset_n(preset_n),
    .scan_en(scan_en),
    .push(load_push),
    .push_tag(load_push_tag),
    .push_slice(load_push_slice),
    .push_wait(load_push_wait),
    .room(load_room),
    .holding(holding),
    .invalidate(invalidate),
    .invalidate_proc(invalidate_proc),
    .invalidate_pending(invalidate_pending),
    .invalidate_sent(chain_sent[0]),
    .invalidate_target(chain_sent_target[0]),
    .header_open(header_open),
    .invalidate_lost(invalidate_lost),
    .assigned(blk_valid),
    .released(blk_release),
    .load_req_valid(load_req_valid),
    .load_req_ready(load_req_ready),
    .load_req_tag(load_req_tag),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_last(load_last),
    .load_empty(load_empty),
    .load_data(load_data),
    .load_addr(load_addr),
    .load_tag(load_tag),
    .column_valid(chain_load_valid[0]),
    .column_ready(chain_load_ready[0]),
    .column_beat(chain_load_beat[0]),
    .stale_event(stale_event)
  );

  // Decoder reads
  logic [SLICES-1:0]         rd_valid;
  logic [ADDR_W-1:0]         rd_addr;
  logic                      rd_last;
  logic [SLICES-1:0]         rd_rsp_valid;
  logic [SLICES-1:0]         rd_rsp_err;
  logic [SLICES-1:0][63:0]   rd_rsp_data;
  logic                      request_valid;
  logic [2:0]                request_slice;
  logic [ADDR_W-1:0]         request_addr;
  logic                      request_last;
  logic [COLUMNS-1:0]        column_valid;
  logic [COLUMNS-1:0]        column_err;
  logic [COLUMNS-1:0][63:0]  column_data;
  logic                      spine_valid;
  logic                      spine_err;
  logic [63:0]               spine_data;

  top_read u_read (
    .clk(clk),
    .rst_n(east_rst_n),
    .port_rst_n(core_port_rst_n),
    .level(chain_north_level[COLUMNS]),
    .dec_req_valid(dec_req_valid),
    .dec_req_ready(dec_req_ready),
    .dec_req_slice(dec_req_slice),
    .dec_req_addr(dec_req_addr),
    .dec_req_last(dec_req_last),
    .request_valid(request_valid),
    .request_slice(request_slice),
    .request_addr(request_addr),
    .request_last(request_last),
    .spine_valid(spine_valid),
    .spine_err(spine_err),
    .spine_data(spine_data),
    .dec_rsp_valid(dec_rsp_valid),
    .dec_rsp_err(dec_rsp_err),
    .dec_rsp_data(dec_rsp_data),
    .error_event(error_event)
  );

  // Descriptors in order of completion, and the drain
  logic [SLICES-1:0]               east_done;
  logic [SLICES-1:0]               east_err;
  logic [SLICES-1:0][ADDR_W-1:0]   east_span_first;
  logic [SLICES-1:0][COUNT_W-1:0]  east_span_count;
  logic [SLICES-1:0][ADDR_W-1:0]   east_wspan_first;
  logic [SLICES-1:0][COUNT_W-1:0]  east_wspan_count;
  logic                            descriptor_valid;
  logic [2:0]                      descriptor_slice;
  logic                            descriptor_stale;
  logic                            descriptor_pop;
  logic                            descriptor_entering;
  logic [2:0]                      descriptor_entering_slice;
  logic [SLICES-1:0][ADDR_W-1:0]   st_span_first;
  logic [SLICES-1:0][COUNT_W-1:0]  st_span_count;
  logic [SLICES-1:0][ADDR_W-1:0]   st_wspan_first;
  logic [SLICES-1:0][COUNT_W-1:0]  st_wspan_count;
  logic [SLICES-1:0]               slice_drain_valid;
  logic [SLICES-1:0]               slice_drain_ready;
  logic [SLICES-1:0]               slice_drain_last;
  logic [SLICES-1:0][ADDR_W-1:0]   slice_drain_addr;
  logic [SLICES-1:0][63:0]         slice_drain_data;

  top_done u_done (
    .clk(clk),
    .rst_n(east_rst_n),
    .done(east_done),
    .descriptor_valid(descriptor_valid),
    .descriptor_slice(descriptor_slice),
    .descriptor_stale(descriptor_stale),
    .descriptor_pop(descriptor_pop),
    .entering(descriptor_entering),
    .entering_slice(descriptor_entering_slice)
  );

  top_desc u_desc (
    .clk(clk),
    .rst_n(east_rst_n),
    .port_rst_n(core_port_rst_n),
    .scan_en(scan_en),
    .head_valid(descriptor_valid),
    .head_slice(descriptor_slice),
    .head_stale(descriptor_stale),
    .head_pop(descriptor_pop),
    .entering(descriptor_entering),
    .entering_slice(descriptor_entering_slice),
    .table_cw(table_cw),
    .table_proc(table_proc),
    .table_block(table_block),
    .table_last(table_last),
    .table_bg(table_bg),
    .table_zc(table_zc),
    .table_k(table_k),
    .table_fill(table_fill),
    .table_ncb(table_ncb),
    .done(east_done),
    .err(east_err),
    .span_first(east_span_first),
    .span_count(east_span_count),
    .dec_cb_valid(dec_cb_valid),
    .dec_cb_ready(dec_cb_ready),
    .dec_cb_slice(dec_cb_slice),
    .dec_cb_cw(dec_cb_cw),
    .dec_cb_proc(dec_cb_proc),
    .dec_cb_block(dec_cb_block),
    .dec_cb_last(dec_cb_last),
    .dec_cb_err(dec_cb_err),
    .dec_cb_bg(dec_cb_bg),
    .dec_cb_zc(dec_cb_zc),
    .dec_cb_k(dec_cb_k),
    .dec_cb_fill(dec_cb_fill),
    .dec_cb_ncb(dec_cb_ncb),
    .dec_cb_span_first(dec_cb_span_first),
    .dec_cb_span_count(dec_cb_span_count)
  );

  top_drain u_drain (
    .clk(clk),
    .rst_n(east_rst_n),
    .port_rst_n(core_port_rst_n),
    .invalidate_in(chain_invalidate[COLUMNS]),
    .invalidate_proc_in(chain_invalidate_proc[COLUMNS]),
    .invalidate_sent(drain_invalidate_sent),
    .invalidate_target(drain_invalidate_target),
    .assigned_in(chain_blk_valid[COLUMNS]),
    .released_in(chain_blk_release[COLUMNS]),
    .record_in(chain_record[COLUMNS]),
    .done(east_done),
    .wspan_first(east_wspan_first),
    .wspan_count(east_wspan_count),
    .drained(chain_drained[COLUMNS]),
    .table_cw(table_cw),
    .table_proc(table_proc),
    .table_block(table_block),
    .table_last(table_last),
    .table_bg(table_bg),
    .table_zc(table_zc),
    .table_k(table_k),
    .table_fill(table_fill),
    .table_ncb(table_ncb),
    .scan_en(scan_en),
    .select(chain_select[COLUMNS]),
    .select_wait(chain_select_wait[COLUMNS]),
    .column_valid(chain_drain_valid[COLUMNS]),
    .column_ready(chain_drain_ready[COLUMNS]),
    .column_beat(chain_drain_beat[COLUMNS]),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_last(drain_last),
    .drain_inval(drain_inval),
    .drain_cw(drain_cw),
    .drain_proc(drain_proc),
    .drain_block(drain_block),
    .drain_ndi(drain_ndi),
    .drain_addr(drain_addr),
    .drain_span_first(drain_span_first),
    .drain_span_count(drain_span_count),
    .drain_data(drain_data)
  );

  // Spine: one stage at each column, west to east
  logic [SLICES-1:0][3:0]          slice_st;
  logic [SLICES-1:0][48:0]         slice_thresh;
  logic [SLICES-1:0][55:0]         slice_level;
  logic [SLICES-1:0]               slice_blk_valid;
  logic [SLICES-1:0]               slice_blk_release;
  logic [SLICES-1:0][E_W-1:0]      slice_blk_e;
  logic [SLICES-1:0][NCB_W-1:0]    slice_blk_k0;
  logic [SLICES-1:0][NCB_W-1:0]    slice_blk_ncb;
  logic [SLICES-1:0][3:0]          slice_blk_qm;
  logic [SLICES-1:0][NCB_W-1:0]    slice_blk_fill_start;
  logic [SLICES-1:0][FILL_W-1:0]   slice_blk_fill_len;
  logic [SLICES-1:0]               slice_blk_ndi;
  logic [SLICES-1:0]               slice_llr_valid;
  logic [SLICES-1:0]               slice_llr_ready;
  logic [SLICES-1:0][63:0]         slice_llr_data;
  logic [SLICES-1:0][7:0]          slice_llr_mask;
  logic [SLICES-1:0]               slice_llr_close;

  assign chain_north_thresh[0] = cfg_thresh;
  assign chain_north_level[0] = cfg_level;
  assign chain_south_thresh[0] = cfg_thresh;
  assign chain_south_level[0] = cfg_level;
  assign chain_blk_valid[0] = blk_valid;
  assign chain_blk_release[0] = blk_release;
  assign chain_blk_e[0] = blk_e;
  assign chain_blk_k0[0] = blk_k0;
  assign chain_blk_ncb[0] = blk_ncb;
  assign chain_blk_qm[0] = blk_qm;
  assign chain_blk_fill_start[0] = blk_fill_start;
  assign chain_blk_fill_len[0] = blk_fill_len;
  assign chain_blk_ndi[0] = blk_ndi;
  assign chain_beat_valid[0] = split_valid;
  assign chain_beat[0] = split_beat;
  assign split_ready = chain_beat_ready[0];
  assign chain_beat_ready[COLUMNS] = '0;
  assign chain_west[COLUMNS] = '0;
  assign chain_record[0] = record;
  assign chain_invalidate[0] = invalidate;
  assign chain_invalidate_proc[0] = invalidate_proc;
  assign chain_sent[COLUMNS] = drain_invalidate_sent;
  assign chain_sent_target[COLUMNS] = drain_invalidate_target;
  assign chain_read_error[COLUMNS] = error_event;
  assign chain_load_ready[COLUMNS] = 1'b0;
  assign chain_dropped[COLUMNS] = '0;
  assign chain_drain_valid[0] = 1'b0;
  assign chain_drain_beat[0] = '0;

  // State for the allocator, passed west column by column
  for (genvar s = 0; s < SLICES; s++) begin : g_west_state
    assign st_free[s] = chain_west[0][s][0];
    assign st_done[s] = chain_west[0][s][1];
    assign st_busy[s] = chain_west[0][s][2];
    assign st_err[s] = chain_west[0][s][3];
  end

  // State for the east units; the two western columns pass the mid-spine stage
  logic [COLUMNS-1:0][1:0][3:0]          column_st;
  logic [COLUMNS-1:0][1:0][ADDR_W-1:0]   column_span_first;
  logic [COLUMNS-1:0][1:0][COUNT_W-1:0]  column_span_count;
  logic [COLUMNS-1:0][1:0][ADDR_W-1:0]   column_wspan_first;
  logic [COLUMNS-1:0][1:0][COUNT_W-1:0]  column_wspan_count;
  logic [3:0][3:0]                       spine_st;
  logic [3:0][ADDR_W-1:0]                spine_span_first;
  logic [3:0][COUNT_W-1:0]               spine_span_count;
  logic [3:0][ADDR_W-1:0]                spine_wspan_first;
  logic [3:0][COUNT_W-1:0]               spine_wspan_count;

  for (genvar k = 0; k < COLUMNS; k++) begin : g_col
    top_column #(.COLUMN(k)) u_column (
      .clk(clk),
      .rst_n(column_rst_n[k]),
      .scan_en(scan_en),
      .north_thresh_in(chain_north_thresh[k]),
      .north_level_in(chain_north_level[k]),
      .south_thresh_in(chain_south_thresh[k]),
      .south_level_in(chain_south_level[k]),
      .north_thresh(chain_north_thresh[k + 1]),
      .north_level(chain_north_level[k + 1]),
      .south_thresh(chain_south_thresh[k + 1]),
      .south_level(chain_south_level[k + 1]),
      .blk_valid_in(chain_blk_valid[k]),
      .blk_release_in(chain_blk_release[k]),
      .blk_e_in(chain_blk_e[k]),
      .blk_k0_in(chain_blk_k0[k]),
      .blk_ncb_in(chain_blk_ncb[k]),
      .blk_qm_in(chain_blk_qm[k]),
      .blk_fill_start_in(chain_blk_fill_start[k]),
      .blk_fill_len_in(chain_blk_fill_len[k]),
      .blk_ndi_in(chain_blk_ndi[k]),
      .blk_valid(chain_blk_valid[k + 1]),
      .blk_release(chain_blk_release[k + 1]),
      .blk_e(chain_blk_e[k + 1]),
      .blk_k0(chain_blk_k0[k + 1]),
      .blk_ncb(chain_blk_ncb[k + 1]),
      .blk_qm(chain_blk_qm[k + 1]),
      .blk_fill_start(chain_blk_fill_start[k + 1]),
      .blk_fill_len(chain_blk_fill_len[k + 1]),
      .blk_ndi(chain_blk_ndi[k + 1]),
      .record_in(chain_record[k]),
      .invalidate_in(chain_invalidate[k]),
      .invalidate_proc_in(chain_invalidate_proc[k]),
      .record(chain_record[k + 1]),
      .invalidate(chain_invalidate[k + 1]),
      .invalidate_proc(chain_invalidate_proc[k + 1]),
      .sent_in(chain_sent[k + 1]),
      .sent_target_in(chain_sent_target[k + 1]),
      .drained_in(chain_drained[k + 1]),
      .read_error_in(chain_read_error[k + 1]),
      .sent(chain_sent[k]),
      .sent_target(chain_sent_target[k]),
      .drained(chain_drained[k]),
      .read_error(chain_read_error[k]),
      .beat_valid_in(chain_beat_valid[k]),
      .beat_ready_in(chain_beat_ready[k]),
      .beat_in(chain_beat[k]),
      .beat_valid_out(chain_beat_valid[k + 1]),
      .beat_ready_out(chain_beat_ready[k + 1]),
      .beat_out(chain_beat[k + 1]),
      .llr_valid({slice_llr_valid[k + COLUMNS], slice_llr_valid[k]}),
      .llr_ready({slice_llr_ready[k + COLUMNS], slice_llr_ready[k]}),
      .llr_data({slice_llr_data[k + COLUMNS], slice_llr_data[k]}),
      .llr_mask({slice_llr_mask[k + COLUMNS], slice_llr_mask[k]}),
      .llr_close({slice_llr_close[k + COLUMNS], slice_llr_close[k]}),
      .load_valid_in(chain_load_valid[k]),
      .load_ready_in(chain_load_ready[k]),
      .load_beat_in(chain_load_beat[k]),
      .load_valid_out(chain_load_valid[k + 1]),
      .load_ready_out(chain_load_ready[k + 1]),
      .load_beat_out(chain_load_beat[k + 1]),
      .dropped_in(chain_dropped[k + 1]),
      .dropped_out(chain_dropped[k]),
      .load_valid({slice_load_valid[k + COLUMNS], slice_load_valid[k]}),
      .load_ready({slice_load_ready[k + COLUMNS], slice_load_ready[k]}),
      .load_last(slice_load_last[k]),
      .load_empty(slice_load_empty[k]),
      .load_data(slice_load_data[k]),
      .load_addr(slice_load_addr[k]),
      .select_in(chain_select[k + 1]),
      .select_out(chain_select[k]),
      .select_wait_in(chain_select_wait[k + 1]),
      .select_wait_out(chain_select_wait[k]),
      .drain_valid_in(chain_drain_valid[k]),
      .drain_ready_in(chain_drain_ready[k]),
      .drain_beat_in(chain_drain_beat[k]),
      .drain_valid_out(chain_drain_valid[k + 1]),
      .drain_ready_out(chain_drain_ready[k + 1]),
      .drain_beat_out(chain_drain_beat[k + 1]),
      .drain_valid({slice_drain_valid[k + COLUMNS], slice_drain_valid[k]}),
      .drain_ready({slice_drain_ready[k + COLUMNS], slice_drain_ready[k]}),
      .drain_last({slice_drain_last[k + COLUMNS], slice_drain_last[k]}),
      .drain_addr({slice_drain_addr[k + COLUMNS], slice_drain_addr[k]}),
      .drain_data({slice_drain_data[k + COLUMNS], slice_drain_data[k]}),
      .st({slice_st[k + COLUMNS], slice_st[k]}),
      .west_in(chain_west[k + 1]),
      .west_out(chain_west[k]),
      .st_q(column_st[k]),
      .span_first({st_span_first[k + COLUMNS], st_span_first[k]}),
      .span_count({st_span_count[k + COLUMNS], st_span_count[k]}),
      .wspan_first({st_wspan_first[k + COLUMNS], st_wspan_first[k]}),
      .wspan_count({st_wspan_count[k + COLUMNS], st_wspan_count[k]}),
      .span_first_q(column_span_first[k]),
      .span_count_q(column_span_count[k]),
      .wspan_first_q(column_wspan_first[k]),
      .wspan_count_q(column_wspan_count[k]),
      .rsp_valid({rd_rsp_valid[k + COLUMNS], rd_rsp_valid[k]}),
      .rsp_err({rd_rsp_err[k + COLUMNS], rd_rsp_err[k]}),
      .rsp_data({rd_rsp_data[k + COLUMNS], rd_rsp_data[k]}),
      .column_valid(column_valid[k]),
      .column_err(column_err[k]),
      .column_data(column_data[k])
    );

    // Both slices of the column take its settings and block start registers
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int S = k + h * COLUMNS;

      assign slice_thresh[S] = h == 0 ? chain_north_thresh[k + 1] : chain_south_thresh[k + 1];
      assign slice_level[S] = h == 0 ? chain_north_level[k + 1] : chain_south_level[k + 1];
      assign slice_blk_valid[S] = chain_blk_valid[k + 1][S];
      assign slice_blk_release[S] = chain_blk_release[k + 1][S];
      assign slice_blk_e[S] = chain_blk_e[k + 1];
      assign slice_blk_k0[S] = chain_blk_k0[k + 1];
      assign slice_blk_ncb[S] = chain_blk_ncb[k + 1];
      assign slice_blk_qm[S] = chain_blk_qm[k + 1];
      assign slice_blk_fill_start[S] = chain_blk_fill_start[k + 1];
      assign slice_blk_fill_len[S] = chain_blk_fill_len[k + 1];
      assign slice_blk_ndi[S] = chain_blk_ndi[k + 1];
    end
  end

  top_spine u_spine (
    .clk(clk),
    .rst_n(spine_rst_n),
    .request_valid(request_valid),
    .request_slice(request_slice),
    .request_addr(request_addr),
    .request_last(request_last),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .column_valid(column_valid),
    .column_err(column_err),
    .column_data(column_data),
    .spine_valid(spine_valid),
    .spine_err(spine_err),
    .spine_data(spine_data),
    .st_in({column_st[1], column_st[0]}),
    .span_first_in({column_span_first[1], column_span_first[0]}),
    .span_count_in({column_span_count[1], column_span_count[0]}),
    .wspan_first_in({column_wspan_first[1], column_wspan_first[0]}),
    .wspan_count_in({column_wspan_count[1], column_wspan_count[0]}),
    .st_out(spine_st),
    .span_first_out(spine_span_first),
    .span_count_out(spine_span_count),
    .wspan_first_out(spine_wspan_first),
    .wspan_count_out(spine_wspan_count)
  );

  // Column k's pair sits at index 2k (north) and 2k + 1 (south) of these vectors
  for (genvar s = 0; s < SLICES; s++) begin : g_east_state
    localparam int K = s % COLUMNS;
    localparam int H = s / COLUMNS;

    if (K < 2) begin : g_spine
      assign east_done[s] = spine_st[2 * K + H][1];
      assign east_err[s] = spine_st[2 * K + H][3];
      assign east_span_first[s] = spine_span_first[2 * K + H];
      assign east_span_count[s] = spine_span_count[2 * K + H];
      assign east_wspan_first[s] = spine_wspan_first[2 * K + H];
      assign east_wspan_count[s] = spine_wspan_count[2 * K + H];
    end else begin : g_column
      assign east_done[s] = column_st[K][H][1];
      assign east_err[s] = column_st[K][H][3];
      assign east_span_first[s] = column_span_first[K][H];
      assign east_span_count[s] = column_span_count[K][H];
      assign east_wspan_first[s] = column_wspan_first[K][H];
      assign east_wspan_count[s] = column_wspan_count[K][H];
    end
  end

  // Slices: 0 to 3 in the north row, 4 to 7 in the south row, west to east
  harq_slice u_slice0 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 +: SLICE_CHAINS]),
    .scan_out(scan_out[0 +: SLICE_CHAINS]),
    .cfg_thresh(slice_thresh[0]),
    .cfg_level(slice_level[0]),
    .blk_valid(slice_blk_valid[0]),
    .blk_e(slice_blk_e[0]),
    .blk_k0(slice_blk_k0[0]),
    .blk_ncb(slice_blk_ncb[0]),
    .blk_qm(slice_blk_qm[0]),
    .blk_fill_start(slice_blk_fill_start[0]),
    .blk_fill_len(slice_blk_fill_len[0]),
    .blk_ndi(slice_blk_ndi[0]),
    .blk_release(slice_blk_release[0]),
    .llr_valid(slice_llr_valid[0]),
    .llr_ready(slice_llr_ready[0]),
    .llr_data(slice_llr_data[0]),
    .llr_mask(slice_llr_mask[0]),
    .llr_close(slice_llr_close[0]),
    .load_valid(slice_load_valid[0]),
    .load_ready(slice_load_ready[0]),
    .load_last(slice_load_last[0]),
    .load_empty(slice_load_empty[0]),
    .load_data(slice_load_data[0]),
    .load_addr(slice_load_addr[0]),
    .rd_valid(rd_valid[0]),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .rd_rsp_valid(rd_rsp_valid[0]),
    .rd_rsp_err(rd_rsp_err[0]),
    .rd_rsp_data(rd_rsp_data[0]),
    .drain_valid(slice_drain_valid[0]),
    .drain_ready(slice_drain_ready[0]),
    .drain_last(slice_drain_last[0]),
    .drain_addr(slice_drain_addr[0]),
    .drain_data(slice_drain_data[0]),
    .st_free(slice_st[0][0]),
    .st_done(slice_st[0][1]),
    .st_busy(slice_st[0][2]),
    .st_err(slice_st[0][3]),
    .st_span_first(st_span_first[0]),
    .st_span_count(st_span_count[0]),
    .st_wspan_first(st_wspan_first[0]),
    .st_wspan_count(st_wspan_count[0])
  );

  harq_slice u_slice1 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[12 +: SLICE_CHAINS]),
    .scan_out(scan_out[12 +: SLICE_CHAINS]),
    .cfg_thresh(slice_thresh[1]),
    .cfg_level(slice_level[1]),
    .blk_valid(slice_blk_valid[1]),
    .blk_e(slice_blk_e[1]),
    .blk_k0(slice_blk_k0[1]),
    .blk_ncb(slice_blk_ncb[1]),
    .blk_qm(slice_blk_qm[1]),
    .blk_fill_start(slice_blk_fill_start[1]),
    .blk_fill_len(slice_blk_fill_len[1]),
    .blk_ndi(slice_blk_ndi[1]),
    .blk_release(slice_blk_release[1]),
    .llr_valid(slice_llr_valid[1]),
    .llr_ready(slice_llr_ready[1]),
    .llr_data(slice_llr_data[1]),
    .llr_mask(slice_llr_mask[1]),
    .llr_close(slice_llr_close[1]),
    .load_valid(slice_load_valid[1]),
    .load_ready(slice_load_ready[1]),
    .load_last(slice_load_last[1]),
    .load_empty(slice_load_empty[1]),
    .load_data(slice_load_data[1]),
    .load_addr(slice_load_addr[1]),
    .rd_valid(rd_valid[1]),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .rd_rsp_valid(rd_rsp_valid[1]),
    .rd_rsp_err(rd_rsp_err[1]),
    .rd_rsp_data(rd_rsp_data[1]),
    .drain_valid(slice_drain_valid[1]),
    .drain_ready(slice_drain_ready[1]),
    .drain_last(slice_drain_last[1]),
    .drain_addr(slice_drain_addr[1]),
    .drain_data(slice_drain_data[1]),
    .st_free(slice_st[1][0]),
    .st_done(slice_st[1][1]),
    .st_busy(slice_st[1][2]),
    .st_err(slice_st[1][3]),
    .st_span_first(st_span_first[1]),
    .st_span_count(st_span_count[1]),
    .st_wspan_first(st_wspan_first[1]),
    .st_wspan_count(st_wspan_count[1])
  );

  harq_slice u_slice2 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[24 +: SLICE_CHAINS]),
    .scan_out(scan_out[24 +: SLICE_CHAINS]),
    .cfg_thresh(slice_thresh[2]),
    .cfg_level(slice_level[2]),
    .blk_valid(slice_blk_valid[2]),
    .blk_e(slice_blk_e[2]),
    .blk_k0(slice_blk_k0[2]),
    .blk_ncb(slice_blk_ncb[2]),
    .blk_qm(slice_blk_qm[2]),
    .blk_fill_start(slice_blk_fill_start[2]),
    .blk_fill_len(slice_blk_fill_len[2]),
    .blk_ndi(slice_blk_ndi[2]),
    .blk_release(slice_blk_release[2]),
    .llr_valid(slice_llr_valid[2]),
    .llr_ready(slice_llr_ready[2]),
    .llr_data(slice_llr_data[2]),
    .llr_mask(slice_llr_mask[2]),
    .llr_close(slice_llr_close[2]),
    .load_valid(slice_load_valid[2]),
    .load_ready(slice_load_ready[2]),
    .load_last(slice_load_last[2]),
    .load_empty(slice_load_empty[2]),
    .load_data(slice_load_data[2]),
    .load_addr(slice_load_addr[2]),
    .rd_valid(rd_valid[2]),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .rd_rsp_valid(rd_rsp_valid[2]),
    .rd_rsp_err(rd_rsp_err[2]),
    .rd_rsp_data(rd_rsp_data[2]),
    .drain_valid(slice_drain_valid[2]),
    .drain_ready(slice_drain_ready[2]),
    .drain_last(slice_drain_last[2]),
    .drain_addr(slice_drain_addr[2]),
    .drain_data(slice_drain_data[2]),
    .st_free(slice_st[2][0]),
    .st_done(slice_st[2][1]),
    .st_busy(slice_st[2][2]),
    .st_err(slice_st[2][3]),
    .st_span_first(st_span_first[2]),
    .st_span_count(st_span_count[2]),
    .st_wspan_first(st_wspan_first[2]),
    .st_wspan_count(st_wspan_count[2])
  );

  harq_slice u_slice3 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[36 +: SLICE_CHAINS]),
    .scan_out(scan_out[36 +: SLICE_CHAINS]),
    .cfg_thresh(slice_thresh[3]),
    .cfg_level(slice_level[3]),
    .blk_valid(slice_blk_valid[3]),
    .blk_e(slice_blk_e[3]),
    .blk_k0(slice_blk_k0[3]),
    .blk_ncb(slice_blk_ncb[3]),
    .blk_qm(slice_blk_qm[3]),
    .blk_fill_start(slice_blk_fill_start[3]),
    .blk_fill_len(slice_blk_fill_len[3]),
    .blk_ndi(slice_blk_ndi[3]),
    .blk_release(slice_blk_release[3]),
    .llr_valid(slice_llr_valid[3]),
    .llr_ready(slice_llr_ready[3]),
    .llr_data(slice_llr_data[3]),
    .llr_mask(slice_llr_mask[3]),
    .llr_close(slice_llr_close[3]),
    .load_valid(slice_load_valid[3]),
    .load_ready(slice_load_ready[3]),
    .load_last(slice_load_last[3]),
    .load_empty(slice_load_empty[3]),
    .load_data(slice_load_data[3]),
    .load_addr(slice_load_addr[3]),
    .rd_valid(rd_valid[3]),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .rd_rsp_valid(rd_rsp_valid[3]),
    .rd_rsp_err(rd_rsp_err[3]),
    .rd_rsp_data(rd_rsp_data[3]),
    .drain_valid(slice_drain_valid[3]),
    .drain_ready(slice_drain_ready[3]),
    .drain_last(slice_drain_last[3]),
    .drain_addr(slice_drain_addr[3]),
    .drain_data(slice_drain_data[3]),
    .st_free(slice_st[3][0]),
    .st_done(slice_st[3][1]),
    .st_busy(slice_st[3][2]),
    .st_err(slice_st[3][3]),
    .st_span_first(st_span_first[3]),
    .st_span_count(st_span_count[3]),
    .st_wspan_first(st_wspan_first[3]),
    .st_wspan_count(st_wspan_count[3])
  );

  harq_slice u_slice4 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[48 +: SLICE_CHAINS]),
    .scan_out(scan_out[48 +: SLICE_CHAINS]),
    .cfg_thresh(slice_thresh[4]),
    .cfg_level(slice_level[4]),
    .blk_valid(slice_blk_valid[4]),
    .blk_e(slice_blk_e[4]),
    .blk_k0(slice_blk_k0[4]),
    .blk_ncb(slice_blk_ncb[4]),
    .blk_qm(slice_blk_qm[4]),
    .blk_fill_start(slice_blk_fill_start[4]),
    .blk_fill_len(slice_blk_fill_len[4]),
    .blk_ndi(slice_blk_ndi[4]),
    .blk_release(slice_blk_release[4]),
    .llr_valid(slice_llr_valid[4]),
    .llr_ready(slice_llr_ready[4]),
    .llr_data(slice_llr_data[4]),
    .llr_mask(slice_llr_mask[4]),
    .llr_close(slice_llr_close[4]),
    .load_valid(slice_load_valid[4]),
    .load_ready(slice_load_ready[4]),
    .load_last(slice_load_last[0]),
    .load_empty(slice_load_empty[0]),
    .load_data(slice_load_data[0]),
    .load_addr(slice_load_addr[0]),
    .rd_valid(rd_valid[4]),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .rd_rsp_valid(rd_rsp_valid[4]),
    .rd_rsp_err(rd_rsp_err[4]),
    .rd_rsp_data(rd_rsp_data[4]),
    .drain_valid(slice_drain_valid[4]),
    .drain_ready(slice_drain_ready[4]),
    .drain_last(slice_drain_last[4]),
    .drain_addr(slice_drain_addr[4]),
    .drain_data(slice_drain_data[4]),
    .st_free(slice_st[4][0]),
    .st_done(slice_st[4][1]),
    .st_busy(slice_st[4][2]),
    .st_err(slice_st[4][3]),
    .st_span_first(st_span_first[4]),
    .st_span_count(st_span_count[4]),
    .st_wspan_first(st_wspan_first[4]),
    .st_wspan_count(st_wspan_count[4])
  );

  harq_slice u_slice5 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[60 +: SLICE_CHAINS]),
    .scan_out(scan_out[60 +: SLICE_CHAINS]),
    .cfg_thresh(slice_thresh[5]),
    .cfg_level(slice_level[5]),
    .blk_valid(slice_blk_valid[5]),
    .blk_e(slice_blk_e[5]),
    .blk_k0(slice_blk_k0[5]),
    .blk_ncb(slice_blk_ncb[5]),
    .blk_qm(slice_blk_qm[5]),
    .blk_fill_start(slice_blk_fill_start[5]),
    .blk_fill_len(slice_blk_fill_len[5]),
    .blk_ndi(slice_blk_ndi[5]),
    .blk_release(slice_blk_release[5]),
    .llr_valid(slice_llr_valid[5]),
    .llr_ready(slice_llr_ready[5]),
    .llr_data(slice_llr_data[5]),
    .llr_mask(slice_llr_mask[5]),
    .llr_close(slice_llr_close[5]),
    .load_valid(slice_load_valid[5]),
    .load_ready(slice_load_ready[5]),
    .load_last(slice_load_last[1]),
    .load_empty(slice_load_empty[1]),
    .load_data(slice_load_data[1]),
    .load_addr(slice_load_addr[1]),
    .rd_valid(rd_valid[5]),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .rd_rsp_valid(rd_rsp_valid[5]),
    .rd_rsp_err(rd_rsp_err[5]),
    .rd_rsp_data(rd_rsp_data[5]),
    .drain_valid(slice_drain_valid[5]),
    .drain_ready(slice_drain_ready[5]),
    .drain_last(slice_drain_last[5]),
    .drain_addr(slice_drain_addr[5]),
    .drain_data(slice_drain_data[5]),
    .st_free(slice_st[5][0]),
    .st_done(slice_st[5][1]),
    .st_busy(slice_st[5][2]),
    .st_err(slice_st[5][3]),
    .st_span_first(st_span_first[5]),
    .st_span_count(st_span_count[5]),
    .st_wspan_first(st_wspan_first[5]),
    .st_wspan_count(st_wspan_count[5])
  );

  harq_slice u_slice6 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[72 +: SLICE_CHAINS]),
    .scan_out(scan_out[72 +: SLICE_CHAINS]),
    .cfg_thresh(slice_thresh[6]),
    .cfg_level(slice_level[6]),
    .blk_valid(slice_blk_valid[6]),
    .blk_e(slice_blk_e[6]),
    .blk_k0(slice_blk_k0[6]),
    .blk_ncb(slice_blk_ncb[6]),
    .blk_qm(slice_blk_qm[6]),
    .blk_fill_start(slice_blk_fill_start[6]),
    .blk_fill_len(slice_blk_fill_len[6]),
    .blk_ndi(slice_blk_ndi[6]),
    .blk_release(slice_blk_release[6]),
    .llr_valid(slice_llr_valid[6]),
    .llr_ready(slice_llr_ready[6]),
    .llr_data(slice_llr_data[6]),
    .llr_mask(slice_llr_mask[6]),
    .llr_close(slice_llr_close[6]),
    .load_valid(slice_load_valid[6]),
    .load_ready(slice_load_ready[6]),
    .load_last(slice_load_last[2]),
    .load_empty(slice_load_empty[2]),
    .load_data(slice_load_data[2]),
    .load_addr(slice_load_addr[2]),
    .rd_valid(rd_valid[6]),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .rd_rsp_valid(rd_rsp_valid[6]),
    .rd_rsp_err(rd_rsp_err[6]),
    .rd_rsp_data(rd_rsp_data[6]),
    .drain_valid(slice_drain_valid[6]),
    .drain_ready(slice_drain_ready[6]),
    .drain_last(slice_drain_last[6]),
    .drain_addr(slice_drain_addr[6]),
    .drain_data(slice_drain_data[6]),
    .st_free(slice_st[6][0]),
    .st_done(slice_st[6][1]),
    .st_busy(slice_st[6][2]),
    .st_err(slice_st[6][3]),
    .st_span_first(st_span_first[6]),
    .st_span_count(st_span_count[6]),
    .st_wspan_first(st_wspan_first[6]),
    .st_wspan_count(st_wspan_count[6])
  );

  harq_slice u_slice7 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[84 +: SLICE_CHAINS]),
    .scan_out(scan_out[84 +: SLICE_CHAINS]),
    .cfg_thresh(slice_thresh[7]),
    .cfg_level(slice_level[7]),
    .blk_valid(slice_blk_valid[7]),
    .blk_e(slice_blk_e[7]),
    .blk_k0(slice_blk_k0[7]),
    .blk_ncb(slice_blk_ncb[7]),
    .blk_qm(slice_blk_qm[7]),
    .blk_fill_start(slice_blk_fill_start[7]),
    .blk_fill_len(slice_blk_fill_len[7]),
    .blk_ndi(slice_blk_ndi[7]),
    .blk_release(slice_blk_release[7]),
    .llr_valid(slice_llr_valid[7]),
    .llr_ready(slice_llr_ready[7]),
    .llr_data(slice_llr_data[7]),
    .llr_mask(slice_llr_mask[7]),
    .llr_close(slice_llr_close[7]),
    .load_valid(slice_load_valid[7]),
    .load_ready(slice_load_ready[7]),
    .load_last(slice_load_last[3]),
    .load_empty(slice_load_empty[3]),
    .load_data(slice_load_data[3]),
    .load_addr(slice_load_addr[3]),
    .rd_valid(rd_valid[7]),
    .rd_addr(rd_addr),
    .rd_last(rd_last),
    .rd_rsp_valid(rd_rsp_valid[7]),
    .rd_rsp_err(rd_rsp_err[7]),
    .rd_rsp_data(rd_rsp_data[7]),
    .drain_valid(slice_drain_valid[7]),
    .drain_ready(slice_drain_ready[7]),
    .drain_last(slice_drain_last[7]),
    .drain_addr(slice_drain_addr[7]),
    .drain_data(slice_drain_data[7]),
    .st_free(slice_st[7][0]),
    .st_done(slice_st[7][1]),
    .st_busy(slice_st[7][2]),
    .st_err(slice_st[7][3]),
    .st_span_first(st_span_first[7]),
    .st_span_count(st_span_count[7]),
    .st_wspan_first(st_wspan_first[7]),
    .st_wspan_count(st_wspan_count[7])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_PORTS-1 -: TOP_CHAINS] = '0;

endmodule
