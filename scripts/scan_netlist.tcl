# Scan chain trace and simulation netlist of a database given as SCAN_DB
foreach name {SCAN_DB SCAN_REPORT SCAN_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [list $::env(SCAN_DB) $::env(SCAN_REPORT)] {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    exit 1
  }
}
set out_dir $::env(SCAN_DIR)
set fault [expr {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) eq "1"}]
file mkdir $out_dir

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# chain trace
# From a net, buffers and inverters are followed to the SI pins and output
# ports behind them. Each endpoint comes back with the inverters passed.
proc scan_endpoints {net} {
  set endpoints {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend endpoints [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return $endpoints
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set chains {}
set chained {}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set chain {}
  set inversions 0
  set broken ""
  while 1 {
    set flops {}
    set ports {}
    foreach endpoint [scan_endpoints $net] {
      lassign $endpoint kind target passed
      if {$kind eq "flop"} {
        lappend flops [list $target $passed]
      } elseif {[regexp {^scan_out} $target]} {
        lappend ports [list $target $passed]
      }
    }
    if {[llength $ports]} {
      if {[llength $ports] != 1 || [llength $flops] || [lindex $ports 0 0] ne "scan_out\[$index\]"} {
        set broken "ends on [lmap item $ports {lindex $item 0}] with [llength $flops] SI pins"
      } else {
        incr inversions [lindex $ports 0 1]
      }
      break
    }
    if {[llength $flops] != 1} {
      set after [expr {[llength $chain] ? [[lindex $chain end] getName] : "scan_in\[$index\]"}]
      set broken "[llength $flops] SI pins after $after"
      break
    }
    lassign [lindex $flops 0] inst passed
    if {[dict exists $chained $inst]} {
      set broken "[$inst getName] reached twice"
      break
    }
    dict set chained $inst $index
    lappend chain $inst
    incr inversions [expr {$passed + 1}]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "[$inst getName] has no QN net"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $index: $broken"
    continue
  }
  dict set chains $index [list $chain $inversions]
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained} {
  fail "$unchained of [llength $scan_flops] scan flops are in no chain"
}

# cross-check with the chain report
set channel [open $::env(SCAN_REPORT)]
gets $channel
set reported {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> index domain length first last]} {
    close $channel
    fail "unparsed line in $::env(SCAN_REPORT): $line"
    exit 1
  }
  dict set reported $index [list $domain $length $first $last]
}
close $channel
if {[dict size $reported] != 16} {
  fail "[dict size $reported] chains in $::env(SCAN_REPORT), where the design has 16"
}

set table [open $out_dir/chains.txt w]
puts $table [format "%-6s %-11s %7s %11s" chain domain length inversions]
dict for {index entry} $chains {
  lassign $entry chain inversions
  set length [llength $chain]
  if {![dict exists $reported $index]} {
    fail "chain $index is not in the chain report"
    continue
  }
  lassign [dict get $reported $index] domain reported_length first last
  if {$length != $reported_length} {
    fail "chain $index has $length flops in the netlist and $reported_length in the report"
  }
  if {$inversions % 2 != $reported_length % 2} {
    fail "chain $index inverts $inversions times, but its reported length is [expr {$reported_length % 2 ? "odd" : "even"}]"
  }
  if {[[lindex $chain 0] getName] ne $first || [[lindex $chain end] getName] ne $last} {
    fail "chain $index runs from [[lindex $chain 0] getName] to [[lindex $chain end] getName], the report from $first to $last"
  }
  puts $table [format "%-6d %-11s %7d %11d" $index $domain $length $inversions]
}
close $table

if {$failures} {
  exit 1
}
puts "16 chains traced, [llength $scan_flops] scan flops, lengths and ends as reported"

# broken copy
# The SI pins of the middle flops of chains 2 and 3 change places. Both
# chains keep their lengths, so only the shifted data shows the fault.
if {$fault} {
  set second [lindex [dict get $chains 2] 0]
  set third [lindex [dict get $chains 3] 0]
  set position [expr {[llength $third] / 2}]
  set left [[lindex $second $position] findITerm SI]
  set right [[lindex $third $position] findITerm SI]
  set left_net [$left getNet]
  set right_net [$right getNet]
  $left disconnect
  $right disconnect
  $left connect $right_net
  $right connect $left_net
  puts "fault: SI of [[lindex $second $position] getName] and [[lindex $third $position] getName] swapped"
}

# netlist
# Fillers, taps and decaps have no signal pin and nothing to simulate.
set removed 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
# ideal clocks
# The simulation has no delays, so every buffer of the clock tree is one step
# of the event queue. A flop whose clock passed six or more buffers more than
# its chain neighbour's, beyond the cells between the two, took the
# neighbour's new value in the same edge: run 21's final netlist lost
# exactly the 36 flops of such links from five chains, although shift hold
# is met at every corner at sign-off. So the clock buffers are taken out of
# the simulated copy, and each section's flops see their edge in one step
# behind their clock gate. Shift timing is left to the sign-off timing.
set collapsed 0
set queue {}
foreach port {core_clk fabric_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set gates {}
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|CKINV)} $master]} {
        fail "inverter [$inst getName] in the clock tree"
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output_net [[$inst getFirstOutput] getNet]
        foreach sink [$output_net getITerms] {
          if {[$sink getInst] ne $inst} {
            $sink disconnect
            $sink connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr collapsed
        set found 1
        break
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set gates [[$inst findITerm GCLK] getNet] 1
      }
    }
  }
  lappend queue {*}[dict keys $gates]
}
if {$failures} {
  exit 1
}
puts "$collapsed clock buffers taken out of the simulated copy"

write_verilog $out_dir/ttr_scan.v
puts "netlist written without $removed physical cells"
