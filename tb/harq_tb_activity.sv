// Switching activity of the design for power, written when +activity=FILE is given
module harq_tb_activity;

  initial begin
    string path;
    if ($value$plusargs("activity=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, harq_tb.dut);
    end
  end

endmodule

bind harq_tb harq_tb_activity u_activity ();
