# DEF of a placed or routed block for scripts/render_layout.py
source flow/setup.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
read_db $build_dir/$stage.odb
write_def $build_dir/reports/$stage.def
