# harq_buffer, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
set core_period 943
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk apb_clk}]
}

# Scan held off
# Functional operation keeps the scan muxes on their functional inputs and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation and on in shift.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it takes a 10% derate in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# Timing views are written with SDC_NO_DRIVERS set, since a driver on a clock would be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's own registers
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# West edge: codeword streams
set stream_inputs [get_ports {llr0_valid llr0_hdr llr0_last llr0_data* llr1_valid llr1_hdr llr1_last llr1_data*}]
set stream_outputs [get_ports {llr0_ready llr1_ready}]
set_input_delay {*}$core -max 425 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 425 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# West edge: HARQ load
set load_inputs [get_ports {load_req_ready load_valid load_last load_empty load_data* load_addr* load_tag*}]
set load_outputs [get_ports {load_req_valid load_req_tag* load_ready}]
set_input_delay {*}$core -max 470 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 470 $load_outputs
set_output_delay {*}$core -min 0 $load_outputs

# East edge: decoder
set decoder_inputs [get_ports {dec_req_valid dec_req_slice* dec_req_addr* dec_req_last dec_cb_ready}]
set decoder_outputs [get_ports {dec_req_ready dec_rsp_* dec_cb_valid dec_cb_slice* dec_cb_cw dec_cb_proc* dec_cb_block*
  dec_cb_last dec_cb_err dec_cb_bg dec_cb_zc* dec_cb_k* dec_cb_fill* dec_cb_ncb* dec_cb_span_*}]
set_input_delay {*}$core -max 400 $decoder_inputs
set_input_delay {*}$core -min 0 $decoder_inputs
set_output_delay {*}$core -max 425 $decoder_outputs
set_output_delay {*}$core -min 0 $decoder_outputs

# East edge: HARQ drain
set drain_inputs [get_ports {drain_ready}]
set drain_outputs [get_ports {drain_valid drain_last drain_inval drain_cw drain_proc* drain_block* drain_ndi drain_addr*
  drain_span_* drain_data*}]
set_input_delay {*}$core -max 470 $drain_inputs
set_input_delay {*}$core -min 0 $drain_inputs
set_output_delay {*}$core -max 470 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# North edge: APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# North edge: scan chains
# The last chain holds the APB registers and all others are in the core domain. In this mode the chains carry
# nothing, so the outside keeps only 5% of the period and the rest covers the top's wire to the slice pins: a
# south slice's chain ends 327 ps after the clock at its pin in the south margin, 243 um from the north edge.
set test_share 0.05
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max [expr {$test_share * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {$test_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max [expr {$test_share * $apb_period}] [get_ports scan_in\[$apb_chain\]]
set_input_delay {*}$apb -min 0 [get_ports scan_in\[$apb_chain\]]
set_output_delay {*}$apb -max [expr {$test_share * $apb_period}] [get_ports scan_out\[$apb_chain\]]
set_output_delay {*}$apb -min 0 [get_ports scan_out\[$apb_chain\]]

# Resets
# rst_n is asserted asynchronously and reaches only the core domain's two-flop reset synchronizer. Its wire is
# bounded to one core period from the pin, and hold is left out because the synchronizer resolves both edges.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# preset_n does the same for the APB domain's reset synchronizer and for two two-flop synchronizers in the core
# domain (the load unit's flush count and the settings request's hold), bounded to one APB period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports preset_n]
set_false_path -hold -from [get_ports preset_n]

# Crossings between the core and APB clocks
# Settings and status cross by a request and acknowledge handshake. The request and the acknowledge each pass a
# two-flop synchronizer, and each held word is taken only after the synchronized handshake and does not change until
# it has been taken. Every crossing path is bounded to one core period, well inside the two cycles that the
# synchronizer adds, and hold is left out because the two clocks have no fixed phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and the status words go back the same way. The APB half samples the status two pclk edges after
# it first sees the acknowledge, so at most 21 ns after the acknowledge falls, also when a core reset clears it.
# The core loads no new status until 16 cycles after its reset ends, at least 29 ns after that fall.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
