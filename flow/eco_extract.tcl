# Rivanna-TTR parasitics of the routed database, ahead of the ECO
# Extraction drops the detailed router's patches from the wires, so it runs
# in a session of its own after the database has been written.
source flow/setup.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/eco
file mkdir $report_dir

read_db $build_dir/6_route.odb
set block [ord::get_db_block]

# unique names
# SPEF joins net and instance names with a colon, so an instance with the
# name of a net makes its parasitics unreadable. The placement stage renames
# the registers behind the port buffers, and any such instance that repair
# has made since takes a suffix here.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet [string map {\\[ [ \\] ]} $name]] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "$renamed instances renamed apart from nets"

write_db $build_dir/6_eco_input.odb

# The platform has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/6_route.spef
