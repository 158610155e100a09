# Clock trunks on M6 and M7 in the global route

# Trunk nets are traced from the clock ports through buffers, inverters and
# the root gates, and are those that reach no register or macro directly.
proc ttr_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set queue {}
  foreach port {core_clk fabric_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# The global router still leaves parts of trunk nets on M2 to M5. In run 08
# the fabric tree's first net had 162 of its 193 guides there and, routed
# on them, 403 ps of slew. Every guide of a trunk net below M6 is moved to
# M6 and M7 unless it lies at a pin, and each pin gets a stack of guides on
# every layer up to M7 over the pin and one gcell around it, so the detailed
# router leaves M6 and M7 only to reach the pins.
proc ttr_lift_trunk_guides {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set upper [list [$tech findLayer M6] [$tech findLayer M7]]
  set gcell [expr {round(0.6 * [$block getDefUnits])}]
  set lifted 0
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend pins [$bpin getBBox]
      }
    }
    set stacks [lmap pin $pins {
      list [expr {[$pin xMin] - $gcell}] [expr {[$pin yMin] - $gcell}] \
        [expr {[$pin xMax] + $gcell}] [expr {[$pin yMax] + $gcell}]
    }]
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= 6} {
        continue
      }
      set box [$guide getBox]
      set at_pin 0
      foreach stack $stacks {
        lassign $stack x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
          set at_pin 1
          break
        }
      }
      if {$at_pin} {
        continue
      }
      foreach layer $upper {
        odb::dbGuide_create $net $layer $layer $box 0
      }
      odb::dbGuide_destroy $guide
      incr lifted
    }
    foreach stack $stacks {
      set box [odb::new_Rect {*}$stack]
      for {set level 1} {$level <= 7} {incr level} {
        set layer [$tech findRoutingLayer $level]
        odb::dbGuide_create $net $layer $layer $box 0
      }
    }
  }
  return $lifted
}

# tracks beside the supply wires
# Each M6 and M7 supply wire carries via stacks down to the M5 straps and up
# to the M8 straps, and their enclosures close the next track on either
# side at every stack. A clock trunk on such a track has to leave M6 and M7
# at each stack, and in run 25 most trunk segments below M6 away from pins
# were these dives, 0.2 to 0.4 um long under the M5 straps. From global
# routing to the last ECO both neighbours of every supply wire are
# obstructed over the wire's length, and the finish stage removes them.
proc ttr_supply_side_boxes {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set boxes {}
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
      set pitch [lindex [$grid getGridPatternY 0] 2]
    } else {
      set pitch [lindex [$grid getGridPatternX 0] 2]
    }
    set half [expr {[$layer getWidth] / 2}]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
            continue
          }
          foreach side {-1 1} {
            if {$horizontal} {
              set track [expr {([$wire yMin] + [$wire yMax]) / 2 + $side * $pitch}]
              lappend boxes [list $layer_name [$wire xMin] [expr {$track - $half}] [$wire xMax] [expr {$track + $half}]]
            } else {
              set track [expr {([$wire xMin] + [$wire xMax]) / 2 + $side * $pitch}]
              lappend boxes [list $layer_name [expr {$track - $half}] [$wire yMin] [expr {$track + $half}] [$wire yMax]]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $boxes]
}

proc ttr_block_supply_sides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set boxes [ttr_supply_side_boxes]
  if {[llength $boxes] == 0} {
    error "no M6 or M7 supply wires found"
  }
  foreach box $boxes {
    lassign $box layer_name x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  }
  return [llength $boxes]
}

proc ttr_clear_supply_sides {} {
  set block [ord::get_db_block]
  set wanted {}
  foreach box [ttr_supply_side_boxes] {
    dict set wanted $box 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $wanted $key]} {
      odb::dbObstruction_destroy $obstruction
      dict unset wanted $key
      incr removed
    }
  }
  if {[dict size $wanted] > 0} {
    error "[dict size $wanted] supply-side obstructions not found"
  }
  return $removed
}

# sibling buffers of trunk nets
# Buffers that hang on one trunk net with inputs less than a reach apart,
# grouped transitively, one list of instances per group of two or more.
proc ttr_trunk_sink_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc ttr_input_distance {first second} {
  lassign [[$first findITerm A] getAvgXY] ok x1 y1
  lassign [[$second findITerm A] getAvgXY] ok x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc ttr_sibling_groups {reach} {
  set groups {}
  foreach net [ttr_trunk_nets] {
    set buffers [ttr_trunk_sink_buffers $net]
    set group_of {}
    foreach buffer $buffers {
      dict set group_of $buffer $buffer
    }
    for {set i 0} {$i < [llength $buffers]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $buffers]} {incr j} {
        set first [lindex $buffers $i]
        set second [lindex $buffers $j]
        if {[ttr_input_distance $first $second] >= $reach} {
          continue
        }
        set old [dict get $group_of $second]
        set new [dict get $group_of $first]
        if {$old eq $new} {
          continue
        }
        dict for {buffer group} $group_of {
          if {$group eq $old} {
            dict set group_of $buffer $new
          }
        }
      }
    }
    set members {}
    dict for {buffer group} $group_of {
      dict lappend members $group $buffer
    }
    dict for {group list} $members {
      if {[llength $list] > 1} {
        lappend groups $list
      }
    }
  }
  return $groups
}

# Groups whose buffers do not sit side by side in one row.
proc ttr_scattered_groups {groups} {
  set scattered 0
  foreach group $groups {
    set ys [lsort -unique [lmap buffer $group {lindex [$buffer getLocation] 1}]]
    set width 0
    set x1 ""
    set x2 ""
    foreach buffer $group {
      set box [$buffer getBBox]
      incr width [$box getDX]
      set x1 [expr {$x1 eq "" ? [$box xMin] : min($x1, [$box xMin])}]
      set x2 [expr {$x2 eq "" ? [$box xMax] : max($x2, [$box xMax])}]
    }
    if {[llength $ys] > 1 || $x2 - $x1 != $width} {
      incr scattered
    }
  }
  return $scattered
}

# Each group goes into the row of its member nearest the group's centre,
# in order of x and centred on the group. Where the line would cover a
# fixed cell, a blockage or a macro halo, or leave the row, it shifts by a
# site at a time, up to 20 sites either way. The lined-up buffers are locked while the other
# cells are legalized around them.
proc ttr_line_up_siblings {groups} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED NONE UNPLACED}} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend fixed [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set lined {}
  set count 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach buffer $group {
      lassign [$buffer getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set anchor [lindex [lsort -integer -index 0 [lmap buffer $group {
      lassign [$buffer getLocation] x y
      list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $buffer
    }]] 0 1]
    lassign [$anchor getLocation] anchor_x anchor_y
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $anchor_y && [$box xMin] <= $anchor_x && [$box xMax] > $anchor_x} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      continue
    }
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set ordered [lsort -integer -index 0 [lmap buffer $group {
      list [lindex [$buffer getLocation] 0] $buffer
    }]]
    set width 0
    foreach item $ordered {
      incr width [[[lindex $item 1] getMaster] getWidth]
    }
    set start [expr {$centre_x - $width / 2}]
    set start [expr {[$row_box xMin] + (($start - [$row_box xMin]) / $site) * $site}]
    set placed 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16 17 -17 18 -18 19 -19 20 -20} {
      set x1 [expr {$start + $shift * $site}]
      set x2 [expr {$x1 + $width}]
      if {$x1 < [$row_box xMin] || $x2 > [$row_box xMax]} {
        continue
      }
      set clear 1
      foreach box $fixed {
        lassign $box fx1 fy1 fx2 fy2
        if {$fx1 < $x2 && $fx2 > $x1 && $fy1 < $anchor_y + $height && $fy2 > $anchor_y} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      continue
    }
    set x $x1
    foreach item $ordered {
      set buffer [lindex $item 1]
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x $anchor_y
      $buffer setPlacementStatus LOCKED
      lappend lined $buffer
      incr x [[$buffer getMaster] getWidth]
    }
    lappend fixed [list $x1 $anchor_y $x2 [expr {$anchor_y + $height}]]
    incr count
  }
  ttr_apply_padding
  detailed_placement
  foreach buffer $lined {
    $buffer setPlacementStatus PLACED
  }
  return $count
}

# Legalization with the clock buffers held where they are, so that the
# buffers lined up by the tree stage stay side by side.
proc ttr_legalize_around_clock_buffers {} {
  set held {}
  foreach net [ttr_trunk_nets] {
    foreach buffer [ttr_trunk_sink_buffers $net] {
      $buffer setPlacementStatus LOCKED
      lappend held $buffer
    }
  }
  detailed_placement
  foreach buffer $held {
    $buffer setPlacementStatus PLACED
  }
}
