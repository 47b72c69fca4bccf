// APB requester: one process drives the bus and serves the requests in order
module harq_tb_apb (
  input  logic        pclk,
  input  logic        preset_n,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  import harq_tb_pkg::*;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        at_once;
  } request_t;

  request_t requests [$];
  int issued;
  int served;
  logic [32:0] results [int];
  event request_event;
  event served_event;
  int edges_out_of_reset;

  initial begin
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
  end

  always @(posedge pclk)
    edges_out_of_reset = preset_n ? edges_out_of_reset + 1 : 0;

  // Setup phase from the next falling edge of pclk, or at once; every access completes in its
  // first access phase once the reset has passed the synchronizer
  initial begin
    forever begin
      request_t r;
      int waits;
      bit settled;
      while (requests.size() == 0)
        @(request_event);
      r = requests.pop_front();
      if (!r.at_once)
        @(negedge pclk);
      apb_sel = 1;
      apb_enable = 0;
      apb_write = r.write;
      apb_addr = r.addr;
      apb_wdata = r.write ? r.wdata : 32'(int'($urandom));
      settled = edges_out_of_reset >= 3;
      @(negedge pclk);
      apb_enable = 1;
      waits = 0;
      do begin
        @(posedge pclk);
        waits++;
      end while (apb_ready !== 1'b1 && waits < 200);
      results[served] = {apb_slverr, apb_rdata};
      if (waits >= 200)
        fail($sformatf("APB access to %h never completed", r.addr));
      else if (waits != 1 && settled && preset_n)
        fail($sformatf("APB access to %h took %0d access cycles", r.addr, waits));
      @(negedge pclk);
      apb_sel = 0;
      apb_enable = 0;
      served++;
      ->served_event;
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic slverr, input bit at_once = 0);
    int ticket;
    ticket = issued++;
    requests.push_back({write, addr, wdata, at_once});
    ->request_event;
    while (served <= ticket)
      @(served_event);
    {slverr, rdata} = results[ticket];
    results.delete(ticket);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    access(1, addr, wdata, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("APB write to %h answered with slverr %b", addr, slverr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    access(0, addr, '0, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("APB read of %h answered with slverr %b", addr, slverr));
  endtask

  task automatic check(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, rdata, expected));
  endtask

endmodule
