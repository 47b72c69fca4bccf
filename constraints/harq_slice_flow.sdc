# harq_slice for placement and repair: functional clock with scan left free (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
set period 943
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it takes a 10% derate in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# Timing views are written with SDC_NO_DRIVERS set, since a driver on clk would be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every port faces a top register at most about 330 um away: about 60 ps of clock-to-output or setup, about 150 ps
# of buffered wire at the slow corner and the skew between the two levels' trees. We give the top 60% of the period
# and keep 40% (377 ps) for the slice's own edge register. The settings pins (cfg_*) are the exception: the top
# drives them from its configuration register up to about 770 um away, and meets the same budget there.
set core [at_mean_arrival core_clk]
set outside [expr {0.60 * $period}]

# West edge: block start, LLR stream, prior soft bits
set west_inputs [get_ports {blk_* llr_valid llr_data* llr_mask* llr_close load_valid load_last load_empty load_data* load_addr*}]
set west_outputs [get_ports {llr_ready load_ready}]
set_input_delay {*}$core -max $outside $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $outside $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East edge: decoder reads, drain, state
set east_inputs [get_ports {rd_valid rd_addr* rd_last drain_ready}]
set east_outputs [get_ports {rd_rsp_* drain_valid drain_last drain_addr* drain_data* st_*}]
set_input_delay {*}$core -max $outside $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $outside $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North edge: settings, reset, scan
# rst_n comes from the top's reset synchronizer, so here it is an ordinary synchronous input.
# scan_en and test_mode are left free here, so that one placement repairs both the functional and the shift paths.
# Both sign-off modes hold them by case analysis (0 in func, 1 in shift), and on the tester they change only between
# shift cycles of 10 ns. Their fanout reaches every scan flop and clock gate, which cannot settle within the 40% of
# the functional period left inside, so the flow bounds their setup at half the shift period. Hold from them stays
# timed at the core clock, so that the shift paths still get their hold repair.
set north_inputs [get_ports {cfg_thresh* cfg_level* rst_n scan_in* scan_en test_mode}]
set north_outputs [get_ports {scan_out*}]
set_input_delay {*}$core -max $outside $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
set_output_delay {*}$core -max $outside $north_outputs
set_output_delay {*}$core -min 0 $north_outputs
