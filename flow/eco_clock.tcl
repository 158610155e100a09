# Rivanna-TTR clock branch ECO on the routed database
source flow/setup.tcl
source flow/rules.tcl
source flow/repair.tcl
source flow/trunks.tcl
source flow/eco_reroute.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/eco_clock
file mkdir $report_dir

read_db $build_dir/6_eco.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_mode_sdc func
ttr_clock_trunk_layers
ttr_read_routed_timing $build_dir/reports/eco/6_eco.spef

# slow clock branches
# A tree net that reaches far or drives many buffers delivers a slow edge at
# its far loads, and each buffer there adds the slew to its own delay. In
# run 33 clknet_2_1__leaf_u_back.tunnel_gated_clk drove 23 buffers over
# 89 um and read 143 ps of slew at the slow corner. Its loads came 57 to
# 92 ps after the net's driver input, and the four tunnel table macros
# behind it set the core clock's insertion delay (378.1 ps). The fabric
# clock's first net, 147 um across, read 167 ps and spread its five loads
# over 47 ps. Each tree net with a load over 60 ps of slew gets a copy of
# its driver on the same input net, the loads are split at the median along
# the longer side, and each driver moves to the middle of its half, as the
# tree stage splits its wide nets. The depth of every branch stays the same.
# The net of the pin buffer, which drives the root gates, is left as built.
set slew_limit 60.0
proc tree_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

set root_net [$block findNet core_clk_root]
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $root_net} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
    continue
  }
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > $slew_limit && [llength $loads] >= 2} {
    lappend slow_nets [list $net $loads $worst]
  }
}

proc place_at_centroid {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

set before [ttr_eco_snapshot]
global_route -start_incremental
set split 0
foreach item $slow_nets {
  lassign $item net loads worst
  set driver [[$net getFirstOutput] getInst]
  set xs [lsort -integer [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]]
  set ys [lsort -integer [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set order [lsort -integer -index $axis [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set half [expr {[llength $order] / 2}]
  set first [lmap entry [lrange $order 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $order $half end] {lindex $entry 0}]
  set twin [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$split]
  set twin_net [odb::dbNet_create $block eco_clock_split_net_$split]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $twin_net
  }
  place_at_centroid $driver $first
  place_at_centroid $twin $second
  # The moved driver is legalized with the new cells, not locked in place.
  dict unset before [$driver getName]
  puts [format "%-52s %5.1f ps, %2d loads over %5.1f um; %s takes %d" [$net getName] $worst \
    [llength $loads] [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}] \
    [$twin getName] [llength $second]]
  incr split
}
puts "$split clock nets with a load over $slew_limit ps of slew split in two"

# pins a level short
# The tree builder left the tunnel table's and the input section's trees
# with leaves at two depths, and the first ECO's leaf copies keep the depth
# of their leaf. In run 33 the earliest core registers (258.6 to 278.0 ps at
# the slow corner, against a mean of 307 ps) hung one buffer short of the
# rest of their section, one of them straight on a branch net. Every
# register or macro clock pin with fewer tree buffers above it than the
# deepest pins of its section moves behind that many more, copies of its
# net's driver placed at the middle of the pins.
proc clock_levels {} {
  set block [ord::get_db_block]
  set levels {}
  foreach clock {core_clk fabric_clk} {
    set queue [list [list [[$block findBTerm $clock] getNet] $clock 0]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net section depth
      set pins {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[tree_buffer $inst]} {
          lappend queue [list [[$inst getFirstOutput] getNet] $section [expr {$depth + 1}]]
        } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName] 0]
        } else {
          lappend pins $iterm
        }
      }
      if {[llength $pins]} {
        dict lappend levels $section [list $net $depth $pins]
      }
    }
  }
  return $levels
}

set added 0
dict for {section nets} [clock_levels] {
  set deepest [tcl::mathfunc::max {*}[lmap item $nets {lindex $item 1}]]
  foreach item $nets {
    lassign $item net depth pins
    if {$depth == $deepest} {
      continue
    }
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set master [[[$net getFirstOutput] getInst] getMaster]
    set input $net
    for {set level $depth} {$level < $deepest} {incr level} {
      set stage [odb::dbInst_create $block $master eco_clock_level_$added]
      set output [odb::dbNet_create $block eco_clock_level_net_$added]
      $output setSigType CLOCK
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $output
      place_at_centroid $stage $pins
      set input $output
      incr added
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $input
    }
    lappend slow_nets [list $net {} 0]
    puts [format "%-52s %2d pins at depth %d of %d in %s" [$net getName] [llength $pins] $depth $deepest $section]
  }
}
puts "$added buffers added in front of clock pins a level short"

# The split nets and the first ECO's router markers go into the same route.
set marker_nets [ttr_marker_nets $build_dir/reports/eco/route_drc.rpt]
puts "[llength $marker_nets] signal nets at the first ECO's router markers"
ttr_eco_reroute $before $report_dir [concat [lmap item $slow_nets {lindex $item 0}] $marker_nets]

write_db $build_dir/6_eco_clock.odb

# timing with fresh extraction once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/6_eco_clock.spef
ttr_read_routed_timing $report_dir/6_eco_clock.spef
report_wns -digits 1 > $report_dir/wns.rpt
report_tns -digits 1 >> $report_dir/wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/wns.rpt
puts [exec cat $report_dir/wns.rpt]
report_clock_latency -include_internal_latency -digits 1 > $report_dir/latency.rpt
