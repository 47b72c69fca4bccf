// Signals inside the design for the errors run's RELEASE against a block end, built only by make bench-probe
module harq_tb_probe;
  assign harq_tb.probe_request = harq_tb.dut.request;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    assign harq_tb.probe_release[s] = harq_tb.dut.slice_blk_release[s];
    assign harq_tb.probe_done[s] = harq_tb.dut.slice_st[s][1];
  end
endmodule

bind harq_tb harq_tb_probe u_probe ();
