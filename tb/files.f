tb/harq_tb_pkg.sv
tb/harq_tb_llr_source.sv
tb/harq_tb_store.sv
tb/harq_tb_decoder.sv
tb/harq_tb_apb.sv
tb/harq_tb_reset_check.sv
tb/harq_tb_protocol.sv
tb/harq_tb.sv
