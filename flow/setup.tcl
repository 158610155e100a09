# ASAP7 views, corners and wire RC shared by every OpenROAD stage
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set flavours {R L SL}
set macros {fakeram_256x128 fakeram7_256x32}

# technology, cells and SRAMs
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
}

# A clock gate held open by SE passes no rising edge in OpenSTA, because the
# condition on its falling arc disables the unconditional rising arc. We read
# a copy of the sequential views without that condition, as sign-off does.
proc sequential_view {path} {
  set copy build/ttr/liberty/[file tail $path]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $path]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set partial $copy.[pid]
  set channel [open $partial w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $partial $copy
  return $copy
}

# slow and fast Liberty
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach flavour $flavours {
    set tag ${flavour}VT
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${tag}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${tag}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner [sequential_view $lib_dir/asap7sc7p5t_SEQ_${tag}_${code}_nldm_220123.lib]
  }
  # The SRAMs have a typical view only, so both corners read it and the SDC
  # derates it by 10%.
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# wire RC
# set_wire_rc needs a linked design. A stage that sources this file before
# read_db or link_design gets the platform values once that command returns.
proc set_platform_rc {args} {
  source $::platform_dir/setRC.tcl
}
if {[ord::get_db_block] ne "NULL"} {
  set_platform_rc
} else {
  trace add execution read_db leave set_platform_rc
  trace add execution link_design leave set_platform_rc
}

# mode constraints
# The SDC checks ::clock_tree_built, so a stage sets it to 1 after the tree
# and calls this again.
proc read_mode_sdc {mode} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  uplevel #0 [list source flow/constraints/ttr_$mode.sdc]
}

# scan enable in repair
# Repair also sees the shift paths, scan-in to scan-in and scan_en to every
# SE pin and clock gate, which need hold at the fast corner as much as the
# functional ones. scan_en gets only the tester's minimum delay here, since
# its setup is timed at the 10 ns shift clock and not at the core period.
proc ttr_free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  foreach clock {core_clk fabric_clk} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
  }
}
