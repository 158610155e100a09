# Clock insertion delay and skew of a database given as $DESIGN
source flow/setup.tcl

if {![info exists ::env(DESIGN)] || ![file exists $::env(DESIGN)]} {
  puts "FAIL give the database as DESIGN=path"
  exit 1
}
set start [clock milliseconds]
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_mode_sdc func
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Limits from the specification's clocking section (ps). Insertion delay is
# bounded for core_clk at the slow corner only, and skew at every corner.
set insertion_limit {core_clk 300}
set skew_limit {core_clk 60 fabric_clk 80}
set clocks {core_clk fabric_clk}
set scenes {slow fast}

# clock network
# The network is traced from each clock port through buffers, inverters and
# the root clock gates. A gate opens a section, and a sink is a register
# clock pin or a macro input on the network.
proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_clock_gate {master} {
  return [expr {[string match ICG* [$master getName]] && [$master findMTerm GCLK] ne "NULL"}]
}

set sinks {}
set gates {}
set others {}
set buffers {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on the $clock port"
    continue
  }
  set queue [list [list [$port getNet] free 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net section depth
    if {[dict exists $seen $net]} {
      fail "$clock reaches [$net getName] twice"
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set mterm [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict set sinks [$iterm getName] [list $clock $section $depth $iterm]
      } elseif {[is_clock_gate $master] && $mterm eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$section eq "free"} {
          set section_below [$inst getName]
          dict set gates $section_below $clock
        } else {
          set section_below $section
        }
        if {$output ne "NULL"} {
          lappend queue [list $output $section_below 0]
        }
      } elseif {[is_buffer $master]} {
        dict incr buffers $clock
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $section [expr {$depth + 1}]]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set sinks [$iterm getName] [list $clock $section $depth $iterm]
      } else {
        lappend others [$iterm getName]
      }
    }
  }
}

if {[llength $others]} {
  fail "[llength $others] pins on the clock network are neither gate, buffer, register nor macro, first [lindex $others 0]"
}

# A sink with no buffer between it and its port or root gate has no tree.
set unbuffered {}
dict for {name entry} $sinks {
  lassign $entry clock section depth
  if {$depth == 0} {
    dict incr unbuffered $clock
  }
}
foreach clock $clocks {
  set count [llength [lsearch -all -index 0 [dict values $sinks] $clock]]
  set buffer_count [expr {[dict exists $buffers $clock] ? [dict get $buffers $clock] : 0}]
  set gate_count [llength [lsearch -all [dict values $gates] $clock]]
  puts "$clock: $count sinks, $gate_count root gates, $buffer_count buffers and inverters"
  if {$count == 0} {
    fail "$clock reaches no register or macro"
  }
  if {$buffer_count == 0} {
    fail "$clock has no clock tree, no buffer between the port and the sinks"
  }
  if {[dict exists $unbuffered $clock]} {
    fail "$clock drives [dict get $unbuffered $clock] sinks straight from the port or a root gate"
  }
}

# root gates at the core centre
# The eight gates sit in one row at the centre, 2 um apart, so each lies
# within 10 um of it.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gate_limit [expr {10 * [$block getDefUnits]}]
foreach gate [dict keys $gates] {
  set inst [$block findInst $gate]
  set box [$inst getBBox]
  set distance_x [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)}]
  set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$distance_x > $gate_limit || $distance_y > $gate_limit} {
    fail [format "root gate %s lies %.1f um in x and %.1f um in y from the core centre, limit 10 um" \
      $gate [expr {double($distance_x) / [$block getDefUnits]}] [expr {double($distance_y) / [$block getDefUnits]}]]
  }
}
puts "[dict size $gates] root gates checked against the core centre"

# damaged copy
# With CHECK_DAMAGE=1 one sink of each clock is moved behind a chain of
# twelve BUFx2 in memory, and the run must then fail on skew and on the
# core_clk insertion delay. Nothing is written back.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "0"} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach clock $clocks {
    set victim ""
    dict for {name entry} $sinks {
      lassign $entry sink_clock section depth iterm
      if {$sink_clock eq $clock && ![[[$iterm getInst] getMaster] isBlock]} {
        set victim $name
        break
      }
    }
    if {$victim eq ""} {
      fail "no register of $clock to damage"
      continue
    }
    set location [[$iterm getInst] getLocation]
    set net [$iterm getNet]
    $iterm disconnect
    for {set k 0} {$k < 12} {incr k} {
      set stage [odb::dbInst_create $block $buffer_master damage_${clock}_$k]
      $stage setLocation {*}$location
      $stage setPlacementStatus PLACED
      [$stage findITerm A] connect $net
      set net [odb::dbNet_create $block damage_${clock}_net$k]
      $net setSigType CLOCK
      [$stage findITerm Y] connect $net
    }
    $iterm connect $net
    puts "damaged: $victim behind 12 BUFx2"
  }
}

# parasitics
if {[info exists ::env(SPEF_SLOW)] || [info exists ::env(SPEF_FAST)]} {
  foreach scene $scenes {
    set variable SPEF_[string toupper $scene]
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      puts "FAIL $variable is not set to a SPEF file, and each corner needs its own"
      exit 1
    }
    read_spef -corner $scene $::env($variable)
  }
  set parasitics "SPEF"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routing estimate"
} else {
  # The tree is built with clock wires estimated on M5, whose resistance is
  # near that of the M6 and M7 trunks, so the estimate here does the same.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}
puts "parasitics: $parasitics"
sta::find_timing -full_update

# sink arrivals
# We take the late arrival of the rising pin transition launched by the
# rising clock edge in each scene. STA keeps one path per tag at a vertex,
# and the tag names its scene and clock.
proc rise_arrivals {pin clock} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ (\S+) \^max (\S+) (\^|v) \(clock (\S+)\)} $tag -> scene tag_clock edge kind]} {
        continue
      }
      if {$tag_clock ne $clock || $edge ne "^"} {
        continue
      }
      if {$kind ne "prop"} {
        return -code error "$clock is $kind at [get_full_name $pin]"
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $arrivals $scene] || $arrival > [dict get $arrivals $scene]} {
        dict set arrivals $scene $arrival
      }
    }
    $paths finish
  }
  return $arrivals
}

set figures {}
set missing 0
set zero 0
dict for {name entry} $sinks {
  lassign $entry clock section
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "STA has no pin $name"
    continue
  }
  if {[catch {rise_arrivals $pin $clock} arrivals]} {
    fail $arrivals
    break
  }
  foreach scene $scenes {
    if {![dict exists $arrivals $scene]} {
      incr missing
      if {$missing <= 5} {
        fail "no rising $clock arrival at $name in the $scene scene"
      }
      continue
    }
    set arrival [dict get $arrivals $scene]
    if {$arrival < 1.0} {
      incr zero
    }
    dict lappend figures [list $clock $scene] $arrival
    dict lappend figures [list $clock $scene $section] $arrival
  }
}
if {$missing > 5} {
  fail "$missing sink arrivals missing in all"
}
if {$zero} {
  fail "$zero sink arrivals below 1 ps, so the clocks are not propagated through a tree"
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# per clock
puts "late arrivals of the rising clock edge at register and macro clock pins (ps)"
puts [format "%-11s %-6s %7s %9s %9s %9s %9s" clock corner sinks min mean max skew]
puts [string repeat - 65]
set verdicts {}
foreach clock $clocks {
  foreach scene $scenes {
    if {![dict exists $figures [list $clock $scene]]} {
      fail "no arrivals for $clock in the $scene scene"
      continue
    }
    lassign [spread [dict get $figures [list $clock $scene]]] count low mean high skew
    puts [format "%-11s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $scene $count $low $mean $high $skew]
    if {[dict exists $skew_limit $clock]} {
      set limit [dict get $skew_limit $clock]
      lappend verdicts [expr {$skew <= $limit}] [format "%s skew at %s %.1f ps, limit %d ps" $clock $scene $skew $limit]
    }
    if {$scene eq "slow" && [dict exists $insertion_limit $clock]} {
      set limit [dict get $insertion_limit $clock]
      lappend verdicts [expr {$high <= $limit}] [format "%s insertion at slow %.1f ps, limit %d ps" $clock $high $limit]
    }
  }
}

# per root gate section
puts ""
puts [format "%-48s %-6s %6s %8s %8s %8s %7s" section corner sinks min mean max skew]
puts [string repeat - 91]
foreach clock $clocks {
  foreach section [concat [lsort [dict keys [dict filter $gates value $clock]]] free] {
    foreach scene $scenes {
      set key [list $clock $scene $section]
      if {![dict exists $figures $key]} {
        continue
      }
      set label [expr {$section eq "free" ? "$clock free-running" : $section}]
      lassign [spread [dict get $figures $key]] count low mean high skew
      puts [format "%-48s %-6s %6d %8.1f %8.1f %8.1f %7.1f" $label $scene $count $low $mean $high $skew]
    }
  }
}
puts ""

# verdict
foreach {ok message} $verdicts {
  if {$ok} {
    puts "PASS $message"
  } else {
    fail $message
  }
}
puts [format "check_clock_tree: %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$failures} {
  puts "FAIL $failures clock tree findings in $::env(DESIGN)"
  exit 1
}
puts "PASS clock tree of $::env(DESIGN) within limits"
