# Rivanna-TTR setup and hold ECO on the extracted wires of the first ECO
source flow/setup.tcl
source flow/rules.tcl
source flow/repair.tcl
source flow/trunks.tcl
source flow/eco_reroute.tcl
source flow/trunk_repair.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/eco_hold
file mkdir $report_dir

read_db $build_dir/6_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc func
ttr_clock_trunk_layers

# The first ECO repairs on the wires of the detailed route, which its own
# changes make stale. In run 09 a slew buffer halfway along a long wire
# took the wire's delay out of a path into an SRAM data pin, which the hold
# repair still read at the old delay, and the extracted result missed hold
# by 19.1 ps. This pass repairs hold again on the first ECO's extraction.
ttr_read_routed_timing $build_dir/reports/eco/6_eco.spef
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

# router markers of the first ECO
set marker_nets [ttr_marker_nets $build_dir/reports/eco/route_drc.rpt]
puts "[llength $marker_nets] signal nets at the first ECO's router markers"

# trunk wire below M6
# Run 29 left 20 trunk segments below M6 more than 2 um from a pin, links
# between two buffers a few microns apart and short steps to M5 past a
# reserved M6 track. Every trunk net with such wire is routed again on
# guides lifted to M6 and M7, after the sink buffer of each short link has
# moved beside the cell at its other end. A segment that is not such a
# link gets fences on its own layer for the route. In run 31 this route and
# one pass of the loop below took the count from 20 to 0.
set trunk_nets [ttr_trunk_repair_nets]
puts "[llength $trunk_nets] trunk nets with wire below M6 away from their pins"
ttr_eco_reroute $before $report_dir [lsort -unique [concat $marker_nets $trunk_nets]]
puts "[ttr_remove_fences $::ttr_fences] fence obstructions removed"

# What this route left is routed again, twice at most: trunk wire below
# M6, the clock and signal nets at router markers, and the nets that have a
# wire within 0.5 um of a marker. In run 14 three passes over the marker
# nets alone left the short between net3509 and net11368 where it was, and
# in run 31 passes that left out the clock nets kept two shorts of clock
# nets through four routes. One such pass on run 31's last database took
# 140 router violations to 0.
for {set pass 1} {$pass <= 2} {incr pass} {
  if {![ttr_marker_trunk_pass $report_dir "pass [expr {$pass + 1}]"]} {
    break
  }
}

# cells at the markers moved
# In run 27 an M2 short between src_addr_c17[4] and net9651 stayed through
# three routes of both nets and their neighbours. A cell with a pin on a
# marker net within 1 um of a marker that is still left moves to the
# nearest free stretch of row at least two sites away, and its nets are
# routed again, twice at most.
for {set pass 1} {$pass <= 2} {incr pass} {
  set cells [ttr_cells_at_markers $report_dir/route_drc.rpt 1.0]
  if {[llength $cells] == 0} {
    break
  }
  set marker_nets [ttr_marker_nets $report_dir/route_drc.rpt]
  file rename -force $report_dir/route_drc.rpt $report_dir/route_drc_move$pass.rpt
  set before [ttr_eco_snapshot]
  foreach inst $cells {
    lassign [ttr_move_to_free_spot $inst] x y
    puts [format "%s moved to %.3f %.3f, off a router marker" [$inst getName] \
      [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
  }
  global_route -start_incremental
  ttr_eco_reroute $before $report_dir $marker_nets
}

# the same passes after the moves
for {set pass 1} {$pass <= 2} {incr pass} {
  if {![ttr_marker_trunk_pass $report_dir "trunk pass $pass"]} {
    break
  }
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
