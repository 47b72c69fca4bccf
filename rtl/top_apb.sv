// APB register file in the pclk domain. Settings and RELEASE bits cross to
// the core in a loop of request/acknowledge handshakes: the held copy is
// loaded before the request rises, and the status that the core returns is
// sampled only after the synchronized acknowledge.
module top_apb
  import harq_pkg::*;
(
  input  logic               pclk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,

  input  logic               apb_sel,
  input  logic               apb_enable,
  input  logic               apb_write,
  input  logic [11:0]        apb_addr,
  input  logic [31:0]        apb_wdata,
  output logic [31:0]        apb_rdata,
  output logic               apb_ready,
  output logic               apb_slverr,

  output logic               request,
  input  logic               acknowledge,
  output logic [134:0]       held,
  input  logic [151:0]       core_status
);

  // Settings
  logic              lbrm_enable;
  logic [TBS_W-1:0]  lbrm_tbs;
  logic [48:0]       thresh;
  logic [55:0]       level;
  logic [SLICES-1:0] release_due;
  logic              write;
  logic              hit;
  logic [11:0]       offset;

  assign offset = {apb_addr[11:2], 2'b00};
  assign write = apb_sel && apb_enable && apb_ready && apb_write;

  always_comb begin
    case (offset)
      REG_CTRL, REG_LBRM, REG_THRESH_LO, REG_THRESH_HI, REG_LEVEL_LO, REG_LEVEL_HI, REG_RELEASE,
      REG_STATUS, REG_HDR_REJECT, REG_SHORT, REG_LONG, REG_STALE, REG_RD_ERR, REG_ID: hit = 1'b1;
      default: hit = 1'b0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      lbrm_enable <= 1'b0;
      lbrm_tbs <= '0;
      thresh <= THRESH_RESET;
      level <= LEVEL_RESET;
    end else if (write) begin
      case (offset)
        REG_CTRL: lbrm_enable <= apb_wdata[0];
        REG_LBRM: lbrm_tbs <= apb_wdata[TBS_W-1:0];
        REG_THRESH_LO: thresh[27:0] <= {apb_wdata[30:24], apb_wdata[22:16], apb_wdata[14:8], apb_wdata[6:0]};
        REG_THRESH_HI: thresh[48:28] <= {apb_wdata[22:16], apb_wdata[14:8], apb_wdata[6:0]};
        REG_LEVEL_LO: level[27:0] <= {apb_wdata[30:24], apb_wdata[22:16], apb_wdata[14:8], apb_wdata[6:0]};
        REG_LEVEL_HI: level[55:28] <= {apb_wdata[30:24], apb_wdata[22:16], apb_wdata[14:8], apb_wdata[6:0]};
        default: ;
      endcase
    end
  end

  // Read data and error are set up before the access completes and held for it
  logic [31:0] read_value;
  logic [151:0] status;

  always_comb begin
    case (offset)
      REG_CTRL: read_value = {31'd0, lbrm_enable};
      REG_LBRM: read_value = {11'd0, lbrm_tbs};
      REG_THRESH_LO: read_value = {1'b0, thresh[27:21], 1'b0, thresh[20:14], 1'b0, thresh[13:7], 1'b0, thresh[6:0]};
      REG_THRESH_HI: read_value = {9'd0, thresh[48:42], 1'b0, thresh[41:35], 1'b0, thresh[34:28]};
      REG_LEVEL_LO: read_value = {1'b0, level[27:21], 1'b0, level[20:14], 1'b0, level[13:7], 1'b0, level[6:0]};
      REG_LEVEL_HI: read_value = {1'b0, level[55:49], 1'b0, level[48:42], 1'b0, level[41:35], 1'b0, level[34:28]};
      REG_STATUS: read_value = {8'd0, status[23:0]};
      REG_HDR_REJECT: read_value = status[55:24];
      REG_SHORT: read_value = status[87:56];
      REG_LONG: read_value = status[119:88];
      REG_STALE: read_value = {16'd0, status[135:120]};
      REG_RD_ERR: read_value = {16'd0, status[151:136]};
      REG_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!port_rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= 1'b1;
      if (apb_sel && !(apb_enable && apb_ready)) begin
        apb_slverr <= !hit;
        apb_rdata <= apb_write ? 32'd0 : read_value;
      end
    end
  end

  // Handshake loop
  logic acknowledge_sync;
  logic launch;
  logic settle;
  logic held_clk;
  logic status_clk;

  sync_2ff u_acknowledge (
    .clk(pclk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign launch = !request && !acknowledge_sync;
  assign settle = request && acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
      release_due <= '0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (settle) begin
        request <= 1'b0;
      end
      if (write && offset == REG_RELEASE) begin
        release_due <= (launch ? '0 : release_due) | apb_wdata[SLICES-1:0];
      end else if (launch) begin
        release_due <= '0;
      end
    end
  end

  clock_gate u_held_gate (
    .clk(pclk),
    .enable(launch),
    .test_en(scan_en),
    .gated_clk(held_clk)
  );

  // The held copy and the status copy store the complement, so that the
  // flops' inverted outputs drive the crossing and the read mux directly.
  logic [134:0] held_inverted;
  logic [151:0] status_inverted;

  always_ff @(posedge held_clk) begin
    held_inverted <= ~{release_due, level, thresh, lbrm_tbs, lbrm_enable};
  end

  assign held = ~held_inverted;

  clock_gate u_status_gate (
    .clk(pclk),
    .enable(settle || !rst_n),
    .test_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      status_inverted <= '1;
    end else begin
      status_inverted <= ~core_status;
    end
  end

  assign status = ~status_inverted;

endmodule
