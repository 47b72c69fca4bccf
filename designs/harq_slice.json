{
  "top": "harq_slice",
  "files": [
    "rtl/harq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/harq_slice.sv",
    "rtl/slice_bank_queue.sv",
    "rtl/slice_banks.sv",
    "rtl/slice_coalescer.sv",
    "rtl/slice_combine.sv",
    "rtl/slice_combine_lane.sv",
    "rtl/slice_compressor.sv",
    "rtl/slice_control.sv",
    "rtl/slice_drain.sv",
    "rtl/slice_ingress_fifo.sv",
    "rtl/slice_load_direct.sv",
    "rtl/slice_load_slots.sv",
    "rtl/slice_load_track.sv",
    "rtl/slice_position.sv",
    "rtl/slice_read.sv",
    "rtl/slice_requantize.sv",
    "rtl/slice_setup.sv",
    "rtl/slice_span.sv",
    "rtl/slice_spare_word.sv",
    "rtl/slice_steer.sv",
    "rtl/slice_word_issue.sv",
    "rtl/sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "harq_tb",
    "files": [
      "rtl/harq_buffer.sv",
      "rtl/sync_2ff.sv",
      "rtl/top_alloc.sv",
      "rtl/top_apb.sv",
      "rtl/top_cfg.sv",
      "rtl/top_column.sv",
      "rtl/top_desc.sv",
      "rtl/top_divider.sv",
      "rtl/top_done.sv",
      "rtl/top_drain.sv",
      "rtl/top_fifo.sv",
      "rtl/top_ingress.sv",
      "rtl/top_load.sv",
      "rtl/top_parse.sv",
      "rtl/top_read.sv",
      "rtl/top_reset.sv",
      "rtl/top_spine.sv",
      "rtl/top_split.sv",
      "rtl/top_stage.sv",
      "tb/harq_tb_pkg.sv",
      "tb/harq_tb_llr_source.sv",
      "tb/harq_tb_store.sv",
      "tb/harq_tb_decoder.sv",
      "tb/harq_tb_apb.sv",
      "tb/harq_tb_reset_check.sv",
      "tb/harq_tb_protocol.sv",
      "tb/harq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload +seed=1", "+test=retx +seed=2", "+test=modes +seed=3", "+test=wrap +seed=4", "+test=rows +seed=5", "+test=burst +seed=6", "+test=errors +seed=7", "+test=stalls +seed=8", "+test=reset_core +seed=9", "+test=reset_apb +seed=10", "+test=reset_both +seed=11 +random_start +verilator+rand+reset+2 +verilator+seed+11", "+test=apb +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "model/harq_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/harq_slice/config.mk",
    "sdc": ["constraints/harq_slice_func.sdc", "constraints/harq_slice_shift.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["3GPP TS 38.212, Multiplexing and channel coding, clauses 5.2.2 and 5.4.2"]
  }
}
