# Idle standard-cell power against full load, on the workload run's activity
source flow/setup.tcl
read_db $::env(DESIGN)
set report_dir $::env(REPORT_DIR)
set fault [expr {[info exists ::env(IDLE_POWER_FAULT)] ? $::env(IDLE_POWER_FAULT) : ""}]
if {$fault ni {"" load open unmapped}} {
  puts "FAIL: unknown IDLE_POWER_FAULT '$fault' (load, open or unmapped)"
  exit 1
}

# clock tree
# Before the tree the core_clk port net reaches the root gates and the free
# flops directly. Once the tree is built it drives buffers only.
set block [ord::get_db_block]
set direct_sinks 0
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[regexp {^(ICG|DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    incr direct_sinks
  }
}
set ::clock_tree_built [expr {$direct_sinks == 0}]
read_mode_sdc func
estimate_parasitics -placement
puts "clock tree built: $::clock_tree_built ($direct_sinks clock pins on the core_clk port net)"

# ASAP7 has no typical corner loaded here, so power is taken at the slow one.
set scene [sta::find_scene slow]
set user_units_per_second [expr {1.0 / [sta::time_ui_sta 1.0]}]

# annotated pins
# Every register bit, clock gate output, SRAM output and data input gets its
# activity from the run. Flops are named after the register bit they hold and
# their QN carries its inverse. Kit cells and SRAMs that the RTL instantiates
# appear in the dump under their own instance names.
proc plain {name} {
  return [string map {\\ ""} $name]
}

set targets {}
set totals [dict create port 0 flop 0 gate 0 sram 0]
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  lappend targets [list port $port [plain [get_full_name $port]] {} {} 0]
  dict incr totals port
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [plain [get_full_name $cell]]
  if {$master in $macros} {
    set kind sram
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set kind flop
  } else {
    continue
  }
  set bit [expr {$kind eq "flop" ? [regsub {\$_[A-Z0-9]+_[A-Z0-9]*_$} $name ""] : ""}]
  # Placement renames the registers behind output-port buffers
  # (desc_data[5] becomes desc_data_reg[5]), since the port net has the name.
  if {$kind eq "flop" && [llength [get_ports -quiet [regsub {_reg(\[[0-9]+\])$} $bit {\1}]]] > 0} {
    set bit [regsub {_reg(\[[0-9]+\])$} $bit {\1}]
  }
  set register [regsub {\[[0-9]+\]$} $bit ""]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    lappend targets [list $kind $pin "$name.$port" $bit $register [expr {$port eq "QN"}]]
    dict incr totals $kind
  }
}

# Yosys recodes some state registers, whose flops then keep the name and no
# longer hold its bits. They are read from the synthesis log and left out.
set recoded [dict create]
if {[catch {open $::env(SYNTH_LOG)} channel]} {
  puts "FAIL: no synthesis log to find recoded state registers: $channel"
  exit 1
}
while {[gets $channel line] >= 0} {
  if {[regexp {^Recoding FSM `\$fsm\$\\?([^`']+)\$[0-9]+'} $line -> register]} {
    dict set recoded $register 1
  }
}
close $channel
puts "recoded state registers left out: [lsort [dict keys $recoded]]"

proc read_activity {path} {
  set table [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      puts "FAIL: unread line in $path: $line"
      exit 1
    }
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  if {[dict size $table] == 0} {
    puts "FAIL: $path holds no activity"
    exit 1
  }
  return $table
}

# Table densities are transitions per ns. A pin that the table misses loses
# the previous window's activity, so that none is carried over. Returns the
# count of annotated pins of each kind.
proc apply_activity {table} {
  global targets user_units_per_second missing recoded
  set mapped [dict create port 0 flop 0 gate 0 sram 0]
  set missing {}

  # A register with a bit that the table lacks is not the RTL's, so none of
  # its bits are taken.
  set broken $recoded
  foreach target $targets {
    lassign $target kind object key bit register
    if {$bit ne "" && ![dict exists $table $key] && ![dict exists $table $bit]} {
      dict set broken $register 1
    }
  }

  foreach target $targets {
    lassign $target kind object key bit register inverted
    if {[dict exists $table $key]} {
      lassign [dict get $table $key] density duty
    } elseif {$bit ne "" && ![dict exists $broken $register]} {
      lassign [dict get $table $bit] density duty
      if {$inverted} {
        set duty [expr {1.0 - $duty}]
      }
    } elseif {$kind eq "port"} {
      unset_power_activity -input_ports $object
      lappend missing $key
      continue
    } else {
      unset_power_activity -pins $object
      lappend missing [expr {$bit ne "" ? $bit : $key}]
      continue
    }
    set density [expr {$density * 1e9 / $user_units_per_second}]
    if {$kind eq "port"} {
      set_power_activity -input_ports $object -density $density -duty $duty
    } else {
      set_power_activity -pins $object -density $density -duty $duty
    }
    dict incr mapped $kind
  }
  return $mapped
}

# The specification counts standard cells only, so the SRAM group comes off.
# It must be exactly the SRAM instances, or the split cannot be trusted.
proc standard_cell_power {label} {
  global scene report_dir
  set groups [sta::design_power $scene]
  set total [lindex $groups 3]
  set macro_group [lindex $groups 19]
  set srams 0.0
  foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set srams [expr {$srams + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  if {abs($srams - $macro_group) > 0.01 * max($srams, 1e-9)} {
    puts "FAIL: the macro group ($macro_group W) is not the SRAM instances ($srams W)"
    exit 1
  }
  report_power -corner slow > $report_dir/$label.rpt
  return [expr {$total - $macro_group}]
}

# Every gate, SRAM output and data input must map, and nearly every flop.
set flop_floor 0.98
proc check_mapping {label mapped} {
  global totals flop_floor missing
  if {[llength $missing] > 0} {
    puts "$label activity missing for [llength $missing] pins: [lrange [lsort $missing] 0 19]"
  }
  set failed 0
  foreach kind {port flop gate sram} {
    set share [expr {double([dict get $mapped $kind]) / max(1, [dict get $totals $kind])}]
    set floor [expr {$kind eq "flop" ? $flop_floor : 1.0}]
    puts [format "%s activity: %d of %d %s pins annotated, %.2f%% (floor %.0f%%)" $label \
      [dict get $mapped $kind] [dict get $totals $kind] $kind [expr {100 * $share}] [expr {100 * $floor}]]
    if {[dict get $totals $kind] == 0 || $share < $floor} {
      puts "FAIL: $label activity reaches too few $kind pins"
      set failed 1
    }
  }
  if {$failed} {
    exit 1
  }
}

# full load
set load [read_activity $::env(LOAD_ACTIVITY)]
check_mapping load [apply_activity $load]
set load_power [standard_cell_power load]

# idle
set idle [read_activity $::env(IDLE_ACTIVITY)]
if {$fault eq "load"} {
  set idle $load
} elseif {$fault eq "unmapped"} {
  set idle [dict filter $idle script {key value} {expr {![string match u_front.* $key]}}]
}
check_mapping idle [apply_activity $idle]
if {$fault eq "open"} {
  set free_clock [dict get $idle core_clk]
  foreach target $targets {
    if {[lindex $target 0] eq "gate"} {
      set_power_activity -pins [lindex $target 1] \
        -density [expr {[lindex $free_clock 0] * 1e9 / $user_units_per_second}] -duty [lindex $free_clock 1]
    }
  }
}
set idle_power [standard_cell_power idle]

# verdict
set limit 0.15
set ratio [expr {$idle_power / $load_power}]
puts [format "standard-cell power at the slow corner: full load %.3f mW, idle %.3f mW" \
  [expr {$load_power * 1e3}] [expr {$idle_power * 1e3}]]
if {$fault ne ""} {
  puts "fault $fault applied to the idle case"
}
if {$ratio > $limit} {
  puts [format "FAIL: idle power is %.1f%% of full load (limit %.0f%%)" [expr {100 * $ratio}] [expr {100 * $limit}]]
  exit 1
}
puts [format "PASS: idle power is %.1f%% of full load (limit %.0f%%)" [expr {100 * $ratio}] [expr {100 * $limit}]]
