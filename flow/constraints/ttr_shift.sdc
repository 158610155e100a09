# Rivanna-TTR scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# The flow sources this file again once the tree is built, with
# ::clock_tree_built set, and the port budgets then follow the tree.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins held
# The tester drives both resets directly, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Same drive and load as in functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# scan chains
# The tester and its pad ring take up to 2 ns each way at the 10 ns shift
# clock. Chain 15 is the fabric chain.
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]
# scan_en is left free here, so that its budget is timed to the SE pin of
# every scan flop and the test enable of every clock gate in both domains.
# The tester holds it high through shift.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
# Each of the two delays above times the flops of its own domain. Paired
# with the flops of the other domain they would fall under the crossing
# bound below, one core period, which no 2 ns input delay can meet,
# although the tester drives the pin against each domain's own shift
# clock. Those pairs are bounded by one shift period instead. Run 32's
# sign-off read -1.98 ns on scan_en to req_wdata[2]/SE under the core
# period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
# as above, fabric to core
set_max_delay -ignore_clock_latency 10000 -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# functional ports
# They keep their functional budgets, so nothing is left unconstrained.
set stream_in [get_ports {s_tvalid s_tlast s_tdata* s_tuser*}]
set_input_delay {*}$core_outside -max 376 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 376 [get_ports s_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_tready]
set descriptor_out [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_outside -max 470 $descriptor_out
set_output_delay {*}$core_outside -min 0 $descriptor_out
set_input_delay {*}$core_outside -max 470 [get_ports desc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports desc_ready]
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_outside -max 900 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 900 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# resets
set reset_pins [get_ports {core_rst_n fabric_rst_n}]
# With test_mode high the pins reach every register's reset logic directly.
# The tester holds them during shift, and half a shift period keeps the
# paths timed.
set_max_delay -ignore_clock_latency 5000 -from $reset_pins
# The pin has no clock, so there is no hold relation to keep.
set_false_path -hold -from $reset_pins

# crossings between core_clk and fabric_clk
# The shift clocks come from separate tester channels. Crossings keep the
# functional bound of one core period.
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# as above, fabric to core
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# as above, fabric to core
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
