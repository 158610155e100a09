# Rivanna-TTR placement
source flow/setup.tcl
source flow/rules.tcl
source flow/scan.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/place
file mkdir $report_dir

read_db $build_dir/3_pdn.odb
read_mode_sdc func
set block [ord::get_db_block]

# The reserved M6 and M7 tracks are obstructions in the database since the
# floorplan, so the placer's routing estimate already counts them.
set_routing_layers -signal M2-M7 -clock M2-M7
ttr_apply_padding

# global placement
global_placement -routability_driven -timing_driven -density 0.55

# scan chains
ttr_stitch_scan $report_dir/scan_chains.rpt
puts [exec cat $report_dir/scan_chains.rpt]

# port buffers
# Every port that switches meets a buffer, so the pins see one known load and
# one known driver. They go in here rather than on the routed block, where
# run 06 added them by ECO and lost 36 ps on input and output paths.
# scan_en switches in shift mode, so its case analysis is lifted first,
# which buffer_ports would otherwise honour by leaving the port bare.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# A register that drove an output port keeps the port's name, and once a
# buffer stands between them the port net has that name too. SPEF joins net
# and instance names with a colon, so the register takes a suffix.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet [string map {\\[ [ \\] ]} $name]] eq "NULL"} {
    continue
  }
  if {![regsub {(\\\[[0-9]+\\\])$} $name {_reg\1} new_name]} {
    set new_name ${name}_reg
  }
  $inst rename $new_name
  incr renamed
}
puts "$renamed registers renamed apart from port nets"

# electrical repair and legalization
estimate_parasitics -placement
repair_design
ttr_apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# repair buffers join the supply nets
global_connect

write_db $build_dir/4_place.odb

# picture
# The picture is a record only, so a failure to draw it is reported and
# does not stop the stage.
write_def $report_dir/4_place.def
set render [open $report_dir/render.py w]
puts $render {import glob, os
import pya
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [lef_dir + "/asap7_tech_1x_201209.lef"] \
    + sorted(glob.glob(lef_dir + "/asap7sc7p5t_28_*_1x_220121a.lef")) \
    + [lef_dir + "/fakeram_256x128.lef", lef_dir + "/fakeram7_256x32.lef"]
config.produce_cell_outlines = True
# The cell LEFs name a FOREIGN layout, so without this the cells stay empty.
config.macro_resolution_mode = 1
options.lefdef_config = config
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.min_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
# cell outlines in blue, macros (their M4 obstruction) in red
colors = {"OUTLINE": 0x3060c0, "M4.OBS": 0xc03030}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source_name
    properties.visible = name in colors
    if name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name == "M4.OBS" else 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 1600, 1200)}
close $render
if {[catch {exec klayout -zz -rd def_file=$report_dir/4_place.def -rd png_file=$report_dir/placed.png \
      -r $report_dir/render.py} message]} {
  puts "placed.png not drawn: $message"
}
file delete $report_dir/4_place.def

# placed timing
# Clocks are ideal, with the insertion delay expected from the tree at every
# sink. The root clock gates sit at the root, so their CLK pins get none and
# their enable paths lose that delay. Ideal latency on a pin carries down the
# clock network, so the gate outputs get the full delay back.
set insertion_delay 250
set gates [get_cells -filter "ref_name =~ ICG*" *]
set_clock_latency $insertion_delay [all_clocks]
set_clock_latency 0 [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]
set_clock_latency $insertion_delay [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]
estimate_parasitics -placement

# Setup is judged at the slow corner, which sets the worst setup slack.
report_wns -digits 1 > $report_dir/wns.rpt
report_tns -digits 1 >> $report_dir/wns.rpt
puts [exec cat $report_dir/wns.rpt]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/worst_paths.rpt
set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
report_checks -path_delay max -corner slow -to $enables -group_path_count [llength $enables] \
  -endpoint_path_count 1 -digits 1 > $report_dir/gate_enables.rpt

# failing endpoints by unit
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 1 > $report_dir/failing_endpoints.rpt
set units {}
set endpoints [open $report_dir/failing_endpoints.rpt]
foreach line [split [read $endpoints] "\n"] {
  if {![regexp {^(\S+) .* (-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} {
    continue
  }
  set unit [expr {[string first / $endpoint] < 0 ? "ports" : "ttr"}]
  regexp {^(u_[^./]+(\.u_[^./]+)?)} $endpoint -> unit
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
close $endpoints
set summary [open $report_dir/slack_by_unit.rpt w]
puts $summary [format "%-32s %9s %10s" unit failing "worst (ps)"]
foreach {unit figures} [lsort -stride 2 -index {1 1} -real $units] {
  puts $summary [format "%-32s %9d %10.1f" $unit {*}$figures]
}
close $summary
puts [exec cat $report_dir/slack_by_unit.rpt]

tee -file $report_dir/utilization.rpt report_design_area

# congestion
tee -file $report_dir/global_route.rpt [list global_route \
  -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose]
