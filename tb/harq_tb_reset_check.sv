// Control outputs in and after reset, and reset lengths
module harq_tb_reset_check #(
  parameter int CORE_MIN = 16,
  parameter int APB_MIN = 8
) (
  input logic clk,
  input logic pclk,
  input logic rst_n,
  input logic preset_n,
  input logic llr0_ready,
  input logic llr1_ready,
  input logic load_ready,
  input logic load_req_valid,
  input logic dec_req_ready,
  input logic dec_rsp_valid,
  input logic dec_rsp_err,
  input logic dec_cb_valid,
  input logic [2:0] dec_cb_slice,
  input logic dec_cb_last,
  input logic dec_cb_err,
  input logic drain_valid,
  input logic drain_last,
  input logic drain_inval,
  input logic apb_ready,
  input logic apb_slverr
);

  import harq_tb_pkg::*;

  // The synchronized reset is asserted 2 to 3 cycles after the input falls and ends 2 to 3 cycles after it rises
  int core_low;
  int core_high;
  int core_last_low;
  int apb_low;
  int apb_high;
  int apb_last_low;

  // Lengths in cycles of the reset's own clock, power-up included
  int core_resets = 0;
  int core_shortest = 0;
  int apb_resets = 0;
  int apb_shortest = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low++;
      core_high = 0;
      core_last_low = core_low;
    end else begin
      if (core_low > 0) begin
        core_resets++;
        if (core_resets == 1 || core_low < core_shortest)
          core_shortest = core_low;
        if (core_low < CORE_MIN)
          fail($sformatf("rst_n was low for %0d clk cycles, below the minimum of %0d", core_low, CORE_MIN));
      end
      core_high++;
      core_low = 0;
    end

    if ((core_low >= 4 || (core_high >= 1 && core_high <= 2 && core_last_low >= 4)) &&
        (llr0_ready !== 1'b0 || llr1_ready !== 1'b0 || load_ready !== 1'b0 || load_req_valid !== 1'b0 ||
         dec_req_ready !== 1'b0 || dec_rsp_valid !== 1'b0 || dec_cb_valid !== 1'b0 || drain_valid !== 1'b0))
      fail($sformatf("core port active in reset: llr0_ready %b llr1_ready %b load_ready %b load_req_valid %b dec_req_ready %b dec_rsp_valid %b dec_cb_valid %b drain_valid %b", llr0_ready, llr1_ready,
                     load_ready, load_req_valid, dec_req_ready, dec_rsp_valid, dec_cb_valid, drain_valid));

    if (verbose && core_high >= 1 && core_high <= 8 && core_last_low >= 4)
      $display("harq_tb: %0d cycles after rst_n rose: dec_req_ready %b load_ready %b llr0_ready %b load_req_valid %b",
               core_high, dec_req_ready, load_ready, llr0_ready, load_req_valid);

    // dec_req_ready is high whenever the core is out of reset
    if (core_high >= 4 && core_last_low >= 4 && dec_req_ready !== 1'b1)
      fail($sformatf("dec_req_ready is %b with the core out of reset", dec_req_ready));

    // No x or z on control outputs once the core is out of reset
    if (core_high >= 4 && core_last_low >= 4) begin
      check_known("llr0_ready", llr0_ready, "core");
      check_known("llr1_ready", llr1_ready, "core");
      check_known("load_ready", load_ready, "core");
      check_known("load_req_valid", load_req_valid, "core");
      check_known("dec_req_ready", dec_req_ready, "core");
      check_known("dec_rsp_valid", dec_rsp_valid, "core");
      check_known("dec_cb_valid", dec_cb_valid, "core");
      check_known("drain_valid", drain_valid, "core");
      if (dec_rsp_valid === 1'b1)
        check_known("dec_rsp_err", dec_rsp_err, "core");
      if (dec_cb_valid === 1'b1) begin
        if ($isunknown(dec_cb_slice))
          fail($sformatf("dec_cb_slice is %b with the core out of reset", dec_cb_slice));
        check_known("dec_cb_last", dec_cb_last, "core");
        check_known("dec_cb_err", dec_cb_err, "core");
      end
      if (drain_valid === 1'b1) begin
        check_known("drain_last", drain_last, "core");
        check_known("drain_inval", drain_inval, "core");
      end
    end
  end

  always @(posedge pclk) begin
    if (!preset_n) begin
      apb_low++;
      apb_high = 0;
      apb_last_low = apb_low;
    end else begin
      if (apb_low > 0) begin
        apb_resets++;
        if (apb_resets == 1 || apb_low < apb_shortest)
          apb_shortest = apb_low;
        if (apb_low < APB_MIN)
          fail($sformatf("preset_n was low for %0d pclk cycles, below the minimum of %0d", apb_low, APB_MIN));
      end
      apb_high++;
      apb_low = 0;
    end
    if ((apb_low >= 4 || (apb_high >= 1 && apb_high <= 2 && apb_last_low >= 4)) && apb_ready !== 1'b0)
      fail($sformatf("apb_ready is %b in reset", apb_ready));

    if (apb_high >= 4 && apb_last_low >= 4) begin
      check_known("apb_ready", apb_ready, "APB domain");
      check_known("apb_slverr", apb_slverr, "APB domain");
    end
  end

  // Only the four-state run can fail here, since the two-state simulator has no x
  function automatic void check_known(string name, logic value, string domain);
    if ($isunknown(value))
      fail($sformatf("%s is %b with the %s out of reset", name, value, domain));
  endfunction

  // A reset run must also test each reset at exactly its minimum length
  function automatic void check_shortest(string where);
    $display("harq_tb: %0d core resets, shortest %0d clk cycles; %0d APB resets, shortest %0d pclk cycles",
             core_resets, core_shortest, apb_resets, apb_shortest);
    if (core_resets == 0 || core_shortest != CORE_MIN)
      fail($sformatf("%s: no core reset of exactly %0d clk cycles", where, CORE_MIN));
    if (apb_resets == 0 || apb_shortest != APB_MIN)
      fail($sformatf("%s: no APB reset of exactly %0d pclk cycles", where, APB_MIN));
  endfunction

endmodule
