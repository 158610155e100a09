# Rivanna-TTR detailed routing
source flow/setup.tcl
source flow/rules.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/route
file mkdir $report_dir

# The global routes are stored with the nets, and the detailed router
# follows them within the same layer ranges.
read_db $build_dir/5_global_route.odb
ttr_clock_trunk_layers

# detailed route
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# antennas after detailed routing
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations after routing: $antenna_violations"


write_db $build_dir/6_route.odb
