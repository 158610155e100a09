# Rivanna-TTR setup and hold ECO on the extracted wires of the clock ECO
source flow/setup.tcl
source flow/rules.tcl
source flow/repair.tcl
source flow/trunks.tcl
source flow/eco_reroute.tcl
source flow/trunk_repair.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/eco_hold
file mkdir $report_dir

read_db $build_dir/6_eco_clock.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc func
ttr_clock_trunk_layers

# The first ECO repairs on the wires of the detailed route, which its own
# changes make stale. In run 09 a slew buffer halfway along a long wire
# took the wire's delay out of a path into an SRAM data pin, which the hold
# repair still read at the old delay, and the extracted result missed hold
# by 19.1 ps. This pass repairs hold again on the extraction of the clock
# ECO, which also moves the clock arrivals of the branches it splits.
ttr_read_routed_timing $build_dir/reports/eco_clock/6_eco_clock.spef
report_wns -digits 1 > $report_dir/wns_before.rpt
report_tns -digits 1 >> $report_dir/wns_before.rpt
report_worst_slack -min -digits 1 >> $report_dir/wns_before.rpt
puts [exec cat $report_dir/wns_before.rpt]

set before [ttr_eco_snapshot]
global_route -start_incremental
ttr_buffer_late_loads $report_dir

# The first ECO's new routes move setup too. In run 13 its extraction read
# -5.9 ps at low_match_c21[0], whose path met setup in run 10 through the
# same cells and arrived 7 ps later after the ECO's routing. Setup is
# repaired here before hold, on the same extraction.
set_dont_use [delay_cells]
repair_timing -setup -setup_margin 5 -max_utilization 70
unset_dont_use [delay_cells]
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 5

# router markers of the clock ECO
set marker_nets [ttr_marker_nets $build_dir/reports/eco_clock/route_drc.rpt]
puts "[llength $marker_nets] signal nets at the clock ECO's router markers"

# trunk wire below M6
# Run 29 left 20 trunk segments below M6 more than 2 um from a pin, links
# between two buffers a few microns apart and short steps to M5 past a
# reserved M6 track. Every trunk net with such wire is routed again on
# guides lifted to M6 and M7, after the sink buffer of each short link has
# moved beside the cell at its other end. A segment that is not such a
# link gets fences on its own layer for the route. In run 32 this route
# took the count from 35 to 15.
set trunk_nets [ttr_trunk_repair_nets]
puts "[llength $trunk_nets] trunk nets with wire below M6 away from their pins"
ttr_eco_reroute $before $report_dir [lsort -unique [concat $marker_nets $trunk_nets]]
puts "[ttr_remove_fences $::ttr_fences] fence obstructions removed"

# what the route left
# In run 32 two more routes of the same nets, with the trunk fences set
# again, left the same nine markers and moved the trunk wire below M6 only
# along its fences. The passes after the first route therefore set no
# fences, and a trunk net is routed again only where a marker names it. A
# cell with a pin on a marker net within 1 um of a marker moves to the
# nearest free stretch of row at least two sites away (in run 27 an M2
# short between src_addr_c17[4] and net9651 stayed through three routes of
# both nets and their neighbours). The nets at the markers and the signal
# nets within 0.5 um of one are routed again, twice at most.
for {set pass 1} {$pass <= 2} {incr pass} {
  set report $report_dir/route_drc.rpt
  set clock_nets [ttr_marker_clock_nets $report]
  set marker_nets [ttr_marker_nets $report]
  if {[llength $clock_nets] + [llength $marker_nets] == 0} {
    break
  }
  set nearby [ttr_nets_near_markers $report 0.5]
  set cells [ttr_cells_at_markers $report 1.0]
  file rename -force $report $report_dir/route_drc_pass$pass.rpt
  set before [ttr_eco_snapshot]
  global_route -start_incremental
  foreach inst $cells {
    lassign [ttr_move_to_free_spot $inst] x y
    puts [format "%s moved to %.3f %.3f, off a router marker" [$inst getName] \
      [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
  }
  set nets [lsort -unique [concat $clock_nets $marker_nets $nearby]]
  puts "pass $pass: [llength $cells] cells moved, [llength $clock_nets] clock nets and\
    [llength $marker_nets] signal nets at markers, [llength $nets] nets in all"
  ttr_eco_reroute $before $report_dir $nets
}
puts "[llength [ttr_trunk_strays]] trunk segments below M6 away from the pins"

write_db $build_dir/6_eco_hold.odb

# timing with fresh extraction once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/6_eco_hold.spef
ttr_read_routed_timing $report_dir/6_eco_hold.spef
report_wns -digits 1 > $report_dir/wns.rpt
report_tns -digits 1 >> $report_dir/wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/wns.rpt
puts [exec cat $report_dir/wns.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/worst_hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/electrical.rpt
