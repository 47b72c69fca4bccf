// Eight SRAM banks with their pin selection and the two bank mux registers.
// A decoder read takes its bank ahead of the drain and of the command
// registers. A direct load write comes from the load path's own registers,
// with its own select a bank, and never meets a command of the combiner. The
// SRAM output is valid only in the cycle after an enabled access, so each mux
// register loads only then.
module slice_banks (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [7:0]      read_hit,
  input  logic [7:0]      read_addr,
  input  logic [7:0]      drain_hit,
  input  logic [7:0]      drain_addr,
  input  logic [7:0]      cmd_enable,
  input  logic [7:0]      cmd_write,
  input  logic [7:0][7:0] cmd_addr,
  input  logic [63:0]     write_data,
  input  logic [7:0]      direct_select,
  input  logic [7:0]      direct_addr,
  input  logic [63:0]     direct_data,
  input  logic            read_capture,
  input  logic [2:0]      read_bank,
  output logic [63:0]     read_word,
  input  logic            word_capture,
  input  logic [2:0]      word_bank,
  output logic [63:0]     word
);

  logic [7:0][63:0] bank_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        enable;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] wdata;

    assign enable = read_hit[bank] || drain_hit[bank] || cmd_enable[bank] || direct_select[bank];
    assign write = (cmd_write[bank] || direct_select[bank]) && !read_hit[bank] && !drain_hit[bank];
    assign addr = read_hit[bank] ? read_addr : (drain_hit[bank] ? drain_addr : (direct_select[bank] ? direct_addr : cmd_addr[bank]));
    assign wdata = direct_select[bank] ? direct_data : write_data;

    sram_256x64 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .addr(addr),
      .wdata(wdata),
      .rdata(bank_data[bank])
    );
  end

  // Bank mux registers
  logic read_clk;
  logic word_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_capture),
    .test_en(scan_en),
    .gated_clk(read_clk)
  );

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_capture),
    .test_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= bank_data[read_bank];
  end

  always_ff @(posedge word_clk) begin
    word <= bank_data[word_bank];
  end

endmodule
