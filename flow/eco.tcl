# Rivanna-TTR timing ECO on the routed database
source flow/setup.tcl
source flow/rules.tcl
source flow/repair.tcl
source flow/trunks.tcl
source flow/eco_reroute.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/eco
file mkdir $report_dir

read_db $build_dir/6_eco_input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc func
ttr_clock_trunk_layers

# parasitics of the routed wires, from flow/eco_extract.tcl
ttr_read_routed_timing $report_dir/6_route.spef
report_wns -digits 1 > $report_dir/wns_before.rpt
report_tns -digits 1 >> $report_dir/wns_before.rpt
report_worst_slack -min -digits 1 >> $report_dir/wns_before.rpt
puts [exec cat $report_dir/wns_before.rpt]

# Cells as they are before the ECO, so that only what it adds or moves is
# legalized and rerouted.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

ttr_buffer_late_loads $report_dir

# clock pins behind long leaf wires
# The leaf split of the clock tree stage can leave one leaf net on both sides
# of an SRAM, and the router then takes its wire round the end of the macro.
# In run 10 that gave command_data[26]/CLK 137 ps of slew at the typical
# corner, against 60 ps allowed, behind about 110 um of M2 and M3, and
# req_data[230]/CLK 68 ps. Each register clock pin over 40 ps at the slow
# corner moves to a copy of its leaf buffer, fed from the same net and placed
# at the pin, so the register keeps its depth in the tree. Every other
# register clock pin of run 10 read under 30 ps.
set clock_slew_limit 40.0
set far_clock_pins {}
set worst_clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
  if {$slew > $clock_slew_limit} {
    dict lappend far_clock_pins [$iterm getNet] $iterm
    puts [format "clock pin %s at %.1f ps" [get_full_name $pin] $slew]
  }
}
set clock_nets_split {}
set copies 0
dict for {net iterms} $far_clock_pins {
  set leaf [[$net getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$leaf getMaster] eco_clock_$copies]
  set copy_net [odb::dbNet_create $block eco_clock_net_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $copy setPlacementStatus PLACED
  lappend clock_nets_split $net
  incr copies
}
puts [format "%d leaf buffer copies for clock pins over %.0f ps, worst %.1f ps" \
  $copies $clock_slew_limit $worst_clock_slew]

# buffers beside slow root gates
# The clock tree stage puts a BUFx16f beside every root gate. This step
# stays for a gate whose output still reads over 150 ps at the slow corner,
# as the descriptor FIFO's gate did in run 21 (235 ps, 108 um of wire to its
# first buffer), and gives it a BUFx4 in the row above.
set gate_slew_limit 150.0
set gate_buffers 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach gate [get_cells -filter "ref_name=~ICG*"] {
  set slew [get_property [get_pins [get_full_name $gate]/GCLK] slew_max]
  if {$slew <= $gate_slew_limit} {
    continue
  }
  set gate_inst [sta::sta_to_db_inst $gate]
  set gate_clock [$gate_inst findITerm GCLK]
  set trunk [$gate_clock getNet]
  set gate_net [odb::dbNet_create $block eco_gate_net_$gate_buffers]
  $gate_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] eco_gate_$gate_buffers]
  $gate_clock disconnect
  $gate_clock connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $trunk
  lassign [$gate_inst getLocation] x y
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus PLACED
  puts [format "root gate %s at %.1f ps of slew gets buffer %s" [get_full_name $gate] $slew [$buffer getName]]
  incr gate_buffers
}
puts "$gate_buffers root gate buffers"

# repair
set_dont_use [delay_cells]
# Sign-off derates the wires by 5%, which took 91 signal pins of run 07 just
# over the 320 ps slew limit at the slow corner, so the repair keeps a margin.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_utilization 70
unset_dont_use [delay_cells]
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 5

# legalization of new and resized cells
# Unchanged cells are locked so that the legalizer moves only the ECO's own.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before $name] master x y orient
    if {$master eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
ttr_apply_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net with a new, resized or moved cell is routed again.
# A few masters (the scan flops among them) have pins or blockages on M2.
proc has_m2 {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      return 1
    }
  }
  return 0
}

set touched {}
set changed 0
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  lappend changed_boxes [list [$inst getBBox] [has_m2 [$inst getMaster]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $clock_nets_split {
  dict set touched [$net getName] $net
}
# In run 07 the three nets of one cell that compared unchanged had lost
# their wires during repair and were left with neither wire nor route, so
# every signal net without a wire is routed again too.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set touched [$net getName] $net
  }
}
# Wires of untouched nets that cross a new or moved cell are routed again
# too. In run 07 the router kept such wires fixed over a moved flop's pins,
# and four of the seven shorts left after the ECO were at that flop.
set bin [expr {round(5.0 * [$block getDefUnits])}]
set cell_bins {}
foreach item $changed_boxes {
  lassign $item box m2
  set layers [expr {$m2 ? {M1 M2} : {M1}}]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend cell_bins $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc crosses_cell {wire} {
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"M1" ni $layers && "M2" ni $layers} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
        for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
          if {![dict exists $::cell_bins $bx,$by]} {
            continue
          }
          foreach box [dict get $::cell_bins $bx,$by] {
            lassign $box cx1 cy1 cx2 cy2 cell_layers
            set shared [lmap layer $layers {expr {$layer in $cell_layers ? $layer : [continue]}}]
            if {[llength $shared] && $x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[crosses_cell [$net getWire]]} {
    dict set touched [$net getName] $net
    incr crossing
  }
}
puts "$crossing untouched nets cross a changed cell and are routed again"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$changed cells added, resized or moved; [dict size $touched] nets routed again"

# The database still holds every net's global route from the routing stage,
# and the detailed router routes each net that has one. Only the touched nets
# keep theirs, renewed by the incremental global route; every other net
# keeps its wires and is not routed again.
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}
global_connect
global_route -end_incremental
set guided 0
foreach net [dict values $touched] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "$guided of [dict size $touched] touched nets have a global route"
set trunks [lmap net [ttr_trunk_nets] {expr {[dict exists $touched [$net getName]] ? $net : [continue]}}]
puts "[ttr_lift_trunk_guides $trunks] guides of [llength $trunks] touched trunk nets moved to M6 and M7"
# The router stops after the guide-tile iterations. On run 06 the markers
# fell to 8 by the sixth iteration and then rose again, to over 200, as the
# stubborn-tile iterations ripped up larger regions around the fixed wires
# of the untouched nets.
ttr_eco_detailed_route $report_dir

write_db $build_dir/6_eco.odb

# timing after the ECO, with fresh extraction once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/6_eco.spef
ttr_read_routed_timing $report_dir/6_eco.spef
report_wns -digits 1 > $report_dir/wns.rpt
report_tns -digits 1 >> $report_dir/wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/wns.rpt
puts [exec cat $report_dir/wns.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/worst_hold.rpt
