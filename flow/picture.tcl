# DEF of the placed block for scripts/render_layout.py
source flow/setup.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
read_db $build_dir/4_place.odb
write_def $build_dir/reports/place/4_place.def
