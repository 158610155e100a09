# Clock trunk wire below M6 on the routed database

# trunk wire below M6 away from the pins
# The rule report lets a trunk net leave M6 and M7 only within 2 um of one
# of its own pins. Every wire segment of a trunk net outside that reach is
# listed as {net layer x1 y1 x2 y2}, with the segment's end extensions.
proc ttr_net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bterm]
    }
  }
  return $boxes
}

proc ttr_trunk_strays {} {
  set block [ord::get_db_block]
  set reach [expr {round(2.0 * [$block getDefUnits])}]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set strays {}
  foreach net [ttr_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins [ttr_net_pin_boxes $net]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= 6} {
          continue
        }
        set near 0
        foreach pin $pins {
          lassign $pin x1 y1 x2 y2
          if {[$shape xMin] >= $x1 - $reach && [$shape xMax] <= $x2 + $reach
              && [$shape yMin] >= $y1 - $reach && [$shape yMax] <= $y2 + $reach} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend strays [list $net [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $strays
}

# short trunk links
# Where a trunk net joins two buffer pins 2 to 5 um apart, the detailed
# router takes the short way on M2 to M5 rather than a via stack up to M6
# and down again (run 29: 10 of its 19 segments below M6). The buffer at
# the sink end of such a link moves beside the buffer at the other end, so
# that the whole link lies within the pins' reach. A leaf buffer that moves
# lengthens its own leaf net by those few microns only.
proc ttr_link_pair {stray} {
  lassign $stray net layer x1 y1 x2 y2
  set reach [expr {round(2.0 * [[ord::get_db_block] getDefUnits])}]
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      lappend buffers $iterm
    }
  }
  set best ""
  set best_span 0
  foreach first $buffers {
    foreach second $buffers {
      if {$first eq $second || [$first getInst] eq [$second getInst]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set bx1 [expr {min([$a xMin], [$b xMin]) - $reach}]
      set by1 [expr {min([$a yMin], [$b yMin]) - $reach}]
      set bx2 [expr {max([$a xMax], [$b xMax]) + $reach}]
      set by2 [expr {max([$a yMax], [$b yMax]) + $reach}]
      if {$x1 < $bx1 || $y1 < $by1 || $x2 > $bx2 || $y2 > $by2} {
        continue
      }
      set span [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
      if {$best eq "" || $span < $best_span} {
        set best [list $first $second]
        set best_span $span
      }
    }
  }
  if {$best eq "" || $best_span > round(5.0 * [[ord::get_db_block] getDefUnits])} {
    return ""
  }
  # The sink end moves and the driver stays. A root gate stays beside its
  # enable register.
  lassign $best first second
  if {[$first isOutputSignal] || [string match ICG* [[[$first getInst] getMaster] getName]]} {
    lassign [list $second $first] first second
  }
  if {[$first isOutputSignal] || [string match ICG* [[[$first getInst] getMaster] getName]]} {
    return ""
  }
  return [list $first $second]
}

# The nearest place for a cell whose pin comes within 2 um of a pin of
# another cell, in the rows within 2.5 row heights of that pin, with the
# cell as the row has it or mirrored left to right (every standard cell of
# the kit is symmetric in X and Y). A pin-dense neighbour and one with
# pins or blockages on M2 keep a free site. In run 31 a leaf buffer moved
# against a cell with M2 shapes, and its output wire stayed shorted to that
# cell's net on M2 through every reroute. Nothing moves when no such place
# is free.
proc ttr_move_beside {iterm pin} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set pin_box [$pin getBBox]
  set px [$pin_box xCenter]
  set py [$pin_box yCenter]
  set own {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend own [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
    break
  }
  lassign $own offset_x offset_y
  set reach [expr {round(3.0 * [$block getDefUnits])}]
  set dense [ttr_pin_dense_masters]
  set m2_masters {}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] + [$box dy] / 2 - $py) <= 2.5 * [$box dy] && [$box xMin] < $px + $reach && [$box xMax] > $px - $reach} {
      lappend rows $row
    }
  }
  set taken {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {$other eq $inst || [$box xMax] < $px - 2 * $reach || [$box xMin] > $px + 2 * $reach
        || [$box yMax] < $py - $reach || [$box yMin] > $py + $reach} {
      continue
    }
    set other_master [$other getMaster]
    if {![dict exists $m2_masters $other_master]} {
      dict set m2_masters $other_master [expr {![$other_master isBlock] && [has_m2 $other_master]}]
    }
    set gap [expr {[$other_master getName] in $dense || [dict get $m2_masters $other_master]}]
    set halo [$other getHalo]
    if {$halo eq "NULL"} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $gap]
    } else {
      lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] $gap]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
  set best ""
  set best_distance [expr {round(2.0 * [$block getDefUnits])}]
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set height [$box dy]
    set new_y [$box yMin]
    set row_orient [$row getOrient]
    set pin_y [expr {$row_orient eq "R0" ? $new_y + $offset_y : $new_y + $height - $offset_y}]
    set first [expr {[$box xMin] + (($px - $reach - [$box xMin]) / $site) * $site}]
    for {set new_x $first} {$new_x <= $px + $reach} {incr new_x $site} {
      if {$new_x < [$box xMin] || $new_x + $width > [$box xMax]} {
        continue
      }
      foreach mirrored {0 1} {
        set pin_x [expr {$mirrored ? $new_x + $width - $offset_x : $new_x + $offset_x}]
        set distance [expr {abs($pin_x - $px) + abs($pin_y - $py)}]
        if {$distance >= $best_distance} {
          continue
        }
        set free 1
        foreach item $taken {
          lassign $item x1 y1 x2 y2 gap
          if {$x1 < $new_x + $width + $gap * $site && $x2 > $new_x - $gap * $site && $y1 < $new_y + $height && $y2 > $new_y} {
            set free 0
            break
          }
        }
        if {$free} {
          set orient [expr {$mirrored ? ($row_orient eq "R0" ? "MY" : "R180") : $row_orient}]
          set best [list $new_x $new_y $orient]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best new_x new_y orient
  $inst setOrient $orient
  $inst setLocation $new_x $new_y
  return [list $new_x $new_y $orient]
}

# fences for a route again
# A trunk net that leaves M6 for M5 away from its pins, where the M7 tracks
# are taken by other nets, takes the same step again when it is routed
# again. In run 31's trials clknet_1_0_0_u_back.tunnel_gated_clk kept 1.9 um
# of M5 beside way 1's read data on M7 through two routes. For the route
# again, the stray's layer is obstructed on every track within 1 um of it
# that no other shape comes near, over the stray's length and 0.5 um more
# at both ends, so that the router has to make the step on M6 and M7.
# Tracks within 1 um of a pin of the net are left open for pin access.
# Keys of the 5 um bins that a box, widened by 1 um, touches on a layer.
proc ttr_bin_keys {layer_name x1 y1 x2 y2} {
  set bin $::ttr_bin
  set margin [expr {$bin / 5}]
  set keys {}
  for {set bx [expr {($x1 - $margin) / $bin}]} {$bx <= ($x2 + $margin) / $bin} {incr bx} {
    for {set by [expr {($y1 - $margin) / $bin}]} {$by <= ($y2 + $margin) / $bin} {incr by} {
      lappend keys $layer_name,$bx,$by
    }
  }
  return $keys
}

set ::ttr_bin 0
set ::ttr_fence_bins {}
set ::ttr_fence_layers {}
proc ttr_note_shape {layer_name x1 y1 x2 y2} {
  if {![dict exists $::ttr_fence_layers $layer_name]} {
    return
  }
  set bin $::ttr_bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {[dict exists $::ttr_fence_bins $layer_name,$bx,$by]} {
        dict lappend ::ttr_fence_bins $layer_name,$bx,$by [list $x1 $y1 $x2 $y2]
      }
    }
  }
}

proc ttr_note_via {via x y} {
  set frame [$via getBBox]
  set dx [expr {$x - [$frame xMin]}]
  set dy [expr {$y - [$frame yMin]}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL"} {
      ttr_note_shape [[$box getTechLayer] getName] [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] \
        [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}]
    }
  }
}

proc ttr_fence_strays {strays} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set reach [expr {round(1.0 * $dbu)}]
  set extension [expr {round(0.5 * $dbu)}]
  set wanted {}
  foreach stray $strays {
    lassign $stray net layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set level [$layer getRoutingLevel]
    if {$level < 3 || $level > 5} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    set pins [ttr_net_pin_boxes $net]
    if {[$layer getDirection] eq "VERTICAL"} {
      set boxes [lmap x [$grid getGridX] {
        expr {$x < $x1 - $reach || $x > $x2 + $reach ? [continue] :
          [list [expr {$x - $half}] [expr {$y1 - $extension}] [expr {$x + $half}] [expr {$y2 + $extension}]]}
      }]
    } else {
      set boxes [lmap y [$grid getGridY] {
        expr {$y < $y1 - $reach || $y > $y2 + $reach ? [continue] :
          [list [expr {$x1 - $extension}] [expr {$y - $half}] [expr {$x2 + $extension}] [expr {$y + $half}]]}
      }]
    }
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      set near_pin 0
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        if {$bx1 < $px2 + $reach && $bx2 > $px1 - $reach && $by1 < $py2 + $reach && $by2 > $py1 - $reach} {
          set near_pin 1
          break
        }
      }
      if {!$near_pin} {
        lappend wanted [list $layer_name {*}$box]
      }
    }
  }
  if {[llength $wanted] == 0} {
    return {}
  }

  # shapes of every other net, the grid and the obstructions, in 5 um bins
  set ::ttr_bin [expr {5 * $dbu}]
  set ::ttr_fence_bins {}
  foreach item $wanted {
    lassign $item layer_name x1 y1 x2 y2
    dict set ::ttr_fence_layers $layer_name 1
    foreach key [ttr_bin_keys $layer_name $x1 $y1 $x2 $y2] {
      dict set ::ttr_fence_bins $key {}
    }
  }
  set stray_nets [lsort -unique [lmap stray $strays {lindex $stray 0}]]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {$net in $stray_nets} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            ttr_note_via $via [$shape xMin] [$shape yMin]
          } else {
            ttr_note_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          ttr_note_via $via [$sbox xMin] [$sbox yMin]
        } else {
          ttr_note_shape [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
      ttr_note_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # A fence goes on a track only where it keeps the layer's spacing to
  # every shape found.
  set fences {}
  foreach item $wanted {
    lassign $item layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set clear 1
    foreach key [ttr_bin_keys $layer_name $x1 $y1 $x2 $y2] {
      foreach box [dict get $::ttr_fence_bins $key] {
        lassign $box ox1 oy1 ox2 oy2
        if {$ox1 < $x2 + $spacing && $ox2 > $x1 - $spacing && $oy1 < $y2 + $spacing && $oy2 > $y1 - $spacing} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        break
      }
    }
    if {$clear} {
      lappend fences [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
  }
  set ::ttr_fence_bins {}
  set ::ttr_fence_layers {}
  return $fences
}

proc ttr_remove_fences {fences} {
  foreach fence $fences {
    odb::dbObstruction_destroy $fence
  }
  return [llength $fences]
}

# Trunk nets with wire below M6 away from their pins, to be routed again.
# The sink buffer of each short link is moved first, so the caller takes
# its snapshot of the cells and starts the incremental global route before.
# Every other segment gets its fences, which the caller removes after the
# route with ttr_remove_fences $::ttr_fences.
proc ttr_trunk_repair_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set moved {}
  set unlinked {}
  foreach stray [ttr_trunk_strays] {
    lassign $stray net layer x1 y1 x2 y2
    puts [format "%s on %s from (%.3f %.3f) to (%.3f %.3f)" [$net getName] $layer \
      [expr {double($x1) / [$block getDefUnits]}] [expr {double($y1) / [$block getDefUnits]}] \
      [expr {double($x2) / [$block getDefUnits]}] [expr {double($y2) / [$block getDefUnits]}]]
    set pair [ttr_link_pair $stray]
    if {$pair eq ""} {
      lappend unlinked $stray
    } else {
      lassign $pair iterm pin
      set inst [$iterm getInst]
      if {![dict exists $moved $inst] && [ttr_move_beside $iterm $pin] ne ""} {
        dict set moved $inst 1
        lassign [$inst getLocation] x y
        puts [format "  %s moved beside %s, to %.3f %.3f %s" [$inst getName] [[$pin getInst] getName] \
          [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}] [$inst getOrient]]
      }
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set ::ttr_fences [ttr_fence_strays $unlinked]
  puts "[llength $::ttr_fences] fence obstructions beside [llength $unlinked] segments"
  return $nets
}

# Clock nets named in a detailed router marker report. In run 31 two
# markers of the trunk repair stayed on clock nets, the leaf net of a moved
# buffer shorted on M2 and a trunk net against a cell blockage on M5, while
# the passes after it routed only signal nets again.
proc ttr_marker_clock_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "marker net $name of $report not in the database"
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend nets $net
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}
