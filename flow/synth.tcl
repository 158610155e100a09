# Rivanna-TTR synthesis, run as: yosys -c flow/synth.tcl
yosys -import

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/synth
file mkdir $report_dir

# slow-corner views
proc slow_libs {flavour} {
  global lib_dir
  set tag ${flavour}VT
  return [list \
    $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib]
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

# kit cells and macros as black boxes
foreach lib [concat [slow_libs R] [slow_libs L] [slow_libs SL] $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# design
set design [exec python3 -c "
import json
design = json.load(open('design.json'))
print(design\['top'\])
print(' '.join(design\['files'\]))"]
set top [lindex [split $design "\n"] 0]
set rtl_files [lindex [split $design "\n"] 1]

# The queue head's final select is read as a module of its own and kept
# apart until mapping, so that desc_ready stays one gate from the head flops.
set kept_module ttr_head_select
set kept_file rtl/$kept_module.sv
read_slang --top $kept_module $kept_file
read_slang --top $top --ignore-assertions --blackboxed-module $kept_module {*}[lsearch -all -inline -not -exact $rtl_files $kept_file]
hierarchy -check -top $top
setattr -mod -set keep_hierarchy 1 $kept_module

# kit cells instantiated in the RTL
setattr -set keep 1 t:ICGx2_ASAP7_75t_R t:DFFASRHQNx1_ASAP7_75t_R

# generic synthesis, flat apart from the kept module
synth -top $top -flatten -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Name every flop after the register bit it holds, because equivalence and
# scan stitching look flops up by name. A flop that drives a port keeps the
# cell type as a suffix, since the port already has the plain name.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# flops
set flop_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$flop_dont_use
opt
setundef -zero

# Logic maps to all three flavours. ABC takes SLVT only where the delay
# target needs it (about 9% of cells against the 28% ceiling), which leaves
# room for timing repair.
set map_libs {}
foreach flavour {R L SL} {
  foreach lib [slow_libs $flavour] {
    lappend map_libs -liberty $lib
  }
}
set map_dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend map_dont_use -dont_use $cell
}
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

# ABC sees only the logic between flops. From the 941 ps period we take off
# clock to QN, setup, uncertainty and derate (about 200 ps) and keep about
# 100 ps for wires, hence 650 ps.
abc -D 650 -constr $constraints {*}$map_libs {*}$map_dont_use
opt_clean -purge
setattr -mod -unset keep_hierarchy $kept_module
flatten
hierarchy -top $top
opt_clean -purge

# ties and pass-through buffers
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# reports
set stat_libs {}
foreach flavour {R L SL} {
  foreach lib [slow_libs $flavour] {
    lappend stat_libs -liberty $lib
  }
}
foreach lib $macro_libs {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/check.txt check -assert -mapped
tee -o $report_dir/cells.txt stat {*}$stat_libs

set total 0
foreach flavour {R L SL} {
  set names [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_$flavour]]
  set count($flavour) [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
  incr total $count($flavour)
}
set channel [open $report_dir/flavours.txt w]
puts $channel [format "%-8s %8s %7s" flavour cells share]
foreach flavour {R L SL} {
  puts $channel [format "%-8s %8d %6.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts $channel [format "%-8s %8d" total $total]
close $channel
log [exec cat $report_dir/flavours.txt]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
