# Rivanna-TTR global routing and repair
source flow/setup.tcl
source flow/rules.tcl
source flow/repair.tcl
source flow/trunks.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/global_route
file mkdir $report_dir

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_mode_sdc func
ttr_free_scan_enable

# layers
# Signals on M2 to M7, clock trunks on M6 and M7. The reserved M6 and M7
# tracks are obstructions in the database, so neither router uses them.
ttr_clock_trunk_layers
set_global_routing_layer_adjustment M2-M7 0.25
puts "[ttr_block_supply_sides] tracks beside M6 and M7 supply wires obstructed"

# global route
pin_access
tee -file $report_dir/global_route.rpt [list global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/congestion.rpt \
  -verbose]

# repair with global-route parasitics
# Each repair is followed by legalization with the padding and an
# incremental global route of the nets it touched.
estimate_parasitics -global_routing
report_wns -digits 1 > $report_dir/wns_global_route.rpt
report_tns -digits 1 >> $report_dir/wns_global_route.rpt
report_worst_slack -min -digits 1 >> $report_dir/wns_global_route.rpt
puts [exec cat $report_dir/wns_global_route.rpt]
ttr_apply_padding

set_dont_use [delay_cells]
# Sign-off derates the wires by 5%, which took 91 signal pins of run 07 just
# over the 320 ps slew limit at the slow corner, so the repair keeps a margin.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
ttr_legalize_around_clock_buffers
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
unset_dont_use [delay_cells]
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 20
set_dont_use [delay_cells]
global_route -start_incremental
ttr_legalize_around_clock_buffers
global_route -end_incremental

# The hold buffers get wires only in the incremental route. In run 07 they
# took setup from 0 to -76 ps, where an HB4 delay cell drove 15 fF of a
# 256-bit load enable. A second setup pass on the routed guides read 0.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
global_route -start_incremental
ttr_legalize_around_clock_buffers
global_route -end_incremental
unset_dont_use [delay_cells]

# In run 08 the second setup pass took hold from +5.1 back to -42.7 ps, so
# hold is repaired once more. Hold repair leaves setup-critical paths alone.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 20
global_route -start_incremental
ttr_legalize_around_clock_buffers
global_route -end_incremental

# antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_wns -digits 1 > $report_dir/wns_repaired.rpt
report_tns -digits 1 >> $report_dir/wns_repaired.rpt
report_worst_slack -min -digits 1 >> $report_dir/wns_repaired.rpt
puts [exec cat $report_dir/wns_repaired.rpt]

# trunk guides onto M6 and M7
# The estimate above still has the trunks where the global router put them.
set trunks [ttr_trunk_nets]
puts "[ttr_lift_trunk_guides $trunks] guides of [llength $trunks] trunk nets moved to M6 and M7"
write_db $build_dir/5_global_route.odb
