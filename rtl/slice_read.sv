// Decoder read port: request register, SRAM, bank mux register and output
// register, so a response leaves four cycles after its request. A read of a
// slice that is not done, or at or past ceil(Ncb/16), answers with an error
// and zero data and touches no bank.
module slice_read (
  input  logic        clk,
  input  logic        flush,
  input  logic        done,
  input  logic [10:0] nwords,
  input  logic        rd_valid,
  input  logic [10:0] rd_addr,
  input  logic        rd_last,
  output logic [7:0]  read_hit,
  output logic [7:0]  read_addr,
  output logic        read_capture,
  output logic [2:0]  read_bank,
  input  logic [63:0] read_word,
  output logic        rd_rsp_valid,
  output logic        rd_rsp_err,
  output logic [63:0] rd_rsp_data,
  output logic        last_seen
);

  logic        request_valid;
  logic [10:0] request_addr;
  logic        request_last;
  logic        request_ok;
  logic [2:0]  request_bank;
  logic        access_valid;
  logic        access_ok;
  logic        access_last;
  logic [2:0]  access_bank;
  logic        select_valid;
  logic        select_ok;
  logic        select_last;
  logic        response_last;

  // Request register
  always_ff @(posedge clk) begin
    request_addr <= rd_addr;
    request_last <= rd_last;
  end

  assign request_ok = done && (request_addr < nwords);
  assign request_bank = request_addr[2:0] + request_addr[5:3];
  assign read_addr = request_addr[10:3];

  always_comb begin
    read_hit = 8'd0;
    if (request_valid && request_ok) begin
      read_hit[request_bank] = 1'b1;
    end
  end

  // Side band of the SRAM access
  always_ff @(posedge clk) begin
    access_ok <= request_ok;
    access_last <= request_last;
    access_bank <= request_bank;
    select_ok <= access_ok;
    select_last <= access_last;
    response_last <= select_last;
  end

  assign read_capture = access_valid && access_ok;
  assign read_bank = access_bank;

  // Output register
  always_ff @(posedge clk) begin
    if (select_valid && select_ok) begin
      rd_rsp_data <= read_word;
    end else begin
      rd_rsp_data <= 64'd0;
    end
    rd_rsp_err <= !select_ok;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      select_valid <= 1'b0;
      rd_rsp_valid <= 1'b0;
    end else begin
      request_valid <= rd_valid;
      access_valid <= request_valid;
      select_valid <= access_valid;
      rd_rsp_valid <= select_valid;
    end
  end

  assign last_seen = rd_rsp_valid && response_last;

endmodule
