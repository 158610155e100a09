# Rivanna-TTR filler, final database and stream-out views
source flow/setup.tcl
source flow/rules.tcl
source flow/trunks.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/finish
file mkdir $report_dir

read_db $build_dir/6_eco_slew.odb
set block [ord::get_db_block]
puts "[ttr_clear_supply_sides] obstructions beside supply wires removed"

# filler
# Plain fillers only. Decaps would add leakage to the idle power, and cells
# with their own M1 shapes placed after routing can break spacing to wires.
# Each threshold flavour has its own fillers, so that the implant layers
# stay continuous along a row.
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect


write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# netlists
# The functional netlist leaves out the cells without logic.
set physical_only {}
foreach master_pattern {DECAP* FILLER* TAPCELL*} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $master_pattern [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

tee -file $report_dir/utilization.rpt report_design_area
