# ECO legalization and routing of the changed cells' nets
# These are the steps of flow/eco.tcl, kept there inline as run 09 built them.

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

# Guides around a net's routed wires, on each wire's layer and the layers
# next to it, widened by two gcells so that the router can step aside.
proc ttr_guides_from_wire {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set margin [expr {round(1.2 * [$block getDefUnits])}]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        set levels [list [expr {$level - 1}] $level [expr {$level + 1}]]
      }
      set box [odb::new_Rect [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      foreach level $levels {
        if {$level >= 1 && $level <= 7} {
          set layer [$tech findRoutingLayer $level]
          odb::dbGuide_create $net $layer $layer $box 0
        }
      }
    }
  }
}

# Signal nets named in a detailed router marker report. The report escapes
# brackets as the database does, so each name is looked up as written. In
# run 12 the names were looked up unescaped, the two nets with brackets were
# dropped, and the two shorts left were both against those nets.
proc ttr_marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set nets {}
  foreach line [split [read $channel] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "marker net $name of $report not in the database"
      }
      if {[$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# Signal nets with a wire within a margin of any marker of a report, on
# the marker's layer or the layers next to it. Nets of more than 16 pins
# are left in place, since routing one again would move its wires over the
# whole block (the scan enables among them).
proc ttr_nets_near_markers {report margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tech [[ord::get_db] getTech]
  set reach [expr {round($margin * $dbu)}]
  set channel [open $report]
  set boxes {}
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer_name]} {
      set level [[$tech findLayer $layer_name] getRoutingLevel]
      lappend boxes [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
        [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}] $level]
    }
  }
  close $channel
  set nets {}
  if {[llength $boxes] == 0} {
    return $nets
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] > 16} {
      continue
    }
    $iterator begin [$net getWire]
    set near 0
    while {!$near && [$iterator getNextPath $path]} {
      while {!$near && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set levels [list [[$shape getTechLayer] getRoutingLevel]]
        }
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2 level
          if {[$shape xMin] >= $bx2 || [$shape xMax] <= $bx1 || [$shape yMin] >= $by2 || [$shape yMax] <= $by1} {
            continue
          }
          foreach shape_level $levels {
            if {abs($shape_level - $level) <= 1} {
              set near 1
            }
          }
        }
      }
    }
    if {$near} {
      lappend nets $net
    }
  }
  return $nets
}

# Movable standard cells with a pin on a signal net of a marker, within a
# margin of that marker.
proc ttr_cells_at_markers {report margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($margin * $dbu)}]
  set channel [open $report]
  set names {}
  set cells {}
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:} $line]} {
      set names [lmap {-> name} [regexp -all -inline {net:(\S+)} $line] {set name}]
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    set x1 [expr {round($x1 * $dbu) - $reach}]
    set y1 [expr {round($y1 * $dbu) - $reach}]
    set x2 [expr {round($x2 * $dbu) + $reach}]
    set y2 [expr {round($y2 * $dbu) + $reach}]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "marker net $name of $report not in the database"
      }
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"
            || [$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} {
          continue
        }
        dict set cells $inst 1
      }
    }
  }
  close $channel
  return [dict keys $cells]
}

# A free stretch of row for a cell at least two sites from where it is,
# with a free site on either side, in its own row or the rows next to it.
# The legalizer leaves a cell that is moved onto another alone (hold9668
# onto hold13470 in run 29's trial of this step), so the spot is found here.
proc ttr_move_to_free_spot {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set reach [expr {round(20.0 * [$block getDefUnits])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) <= [$box dy] && [$box xMin] < $x + $reach && [$box xMax] > $x - $reach} {
      lappend rows $row
    }
  }
  set taken {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {$other eq $inst || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach
        || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
      continue
    }
    set halo [$other getHalo]
    if {$halo eq "NULL"} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  for {set step 2} {$step <= 60} {incr step} {
    foreach sign {1 -1} {
      foreach item [lsort -integer -index 0 [lmap row $rows {list [expr {abs([[$row getBBox] yMin] - $y)}] $row}]] {
        set row [lindex $item 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set new_x [expr {$x + $sign * $step * $site}]
        set new_y [$box yMin]
        if {$new_x - $site < [$box xMin] || $new_x + $width + $site > [$box xMax]} {
          continue
        }
        set free 1
        foreach item $taken {
          lassign $item x1 y1 x2 y2
          if {$x1 < $new_x + $width + $site && $x2 > $new_x - $site && $y1 < $new_y + [$box dy] && $y2 > $new_y} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $new_x $new_y
          return [list $new_x $new_y]
        }
      }
    }
  }
  error "no free spot within 60 sites of [$inst getName]"
}

# Guides over the box of a net's pins, 2 um wider on every side, on M1 to M5.
proc ttr_guides_over_pins {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set margin [expr {round(2.0 * [$block getDefUnits])}]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [odb::new_Rect [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
  for {set level 1} {$level <= 5} {incr level} {
    set layer [$tech findRoutingLayer $level]
    odb::dbGuide_create $net $layer $layer $box 0
  }
}

# Detailed routing of the touched nets
# The router keeps the wires of every net without a global route and finds
# pin access only for the nets it is to route. When it rips up an untouched
# net beside a marker, it can meet a pin of that net with no access point
# and stop (DRT-1231). In run 20 this stopped the first ECO at the SE pin of
# u_front.packet_data[420], whose scan-enable net the ECO had not touched.
# With that net given guides from its wires and its wires removed, the same
# route went on, but only in a new session: started again in the session of
# the stop, the router stayed near 1,000 markers, and in a new session it
# went down to 14. So the stop is written to access_pins.txt and the stage
# exits with code 3, and the Makefile runs the stage again. Each route of
# the stage is counted, and the nets of the pins listed for it are routed
# again from the start.
set ::ttr_route_count 0
proc ttr_eco_detailed_route {report_dir} {
  global ttr_route_output
  incr ::ttr_route_count
  set block [ord::get_db_block]
  set access_file $report_dir/access_pins.txt
  if {[file exists $access_file]} {
    set channel [open $access_file]
    foreach line [split [read $channel] \n] {
      if {[llength $line] != 2 || [lindex $line 0] != $::ttr_route_count} {
        continue
      }
      set pin_name [lindex $line 1]
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$access_file names $pin_name, which has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        if {[llength [$net getGuides]] == 0} {
          ttr_guides_from_wire $net
        }
        odb::dbWire_destroy [$net getWire]
      }
      if {[llength [$net getGuides]] == 0} {
        error "$pin_name: net [$net getName] has neither wires nor guides"
      }
      puts "[$net getName] of $pin_name routed again, after a stop in an earlier session"
    }
    close $channel
  }
  set ttr_route_output ""
  if {![catch {tee -variable ttr_route_output [list detailed_route -output_drc $report_dir/route_drc.rpt \
      -droute_end_iter 6 -verbose 1]} message]} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $ttr_route_output -> pin_name]} {
    error $message
  }
  set channel [open $access_file a]
  puts $channel [list $::ttr_route_count $pin_name]
  close $channel
  puts "no access point at $pin_name in route $::ttr_route_count; the stage is to run again"
  exit 3
}

# parasitics of the routed wires
# The SDC takes the port budgets from the register closest to the mean clock
# arrival, chosen when it is read. Read before the SPEF, it chose by arrivals
# without wires: in run 20 s_tuser[47] was launched from a register at
# 364.2 ps where sign-off chose one at 382.0 ps, so the ECO read +12.1 ps on
# the path to u_front.packet_data[339] that missed sign-off by 5.7 ps. The
# SDC is read again once the wires are annotated, and a load that it sets is
# only timed right after the SPEF is read once more.
proc ttr_read_routed_timing {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_mode_sdc func
  ttr_free_scan_enable
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# slew behind long routed wires
# repair_design reads a routed net's slew at its driver and judges the nets
# it changes with no wire at all, so in run 08 it left 45 load pins over the
# limit at the far end of long wires (_82506_/B at 437 ps behind 26 fF of
# wire). Each signal net with such a load gets a buffer halfway between its
# driver and those loads, which then drives them. Both corners are read: in
# run 20 eleven loads of net5187 read up to 328.9 ps at the fast corner and
# less at the slow one, and only the slow corner was read.
proc ttr_buffer_late_loads {report_dir} {
  set block [ord::get_db_block]
  set late_loads {}
  foreach corner {slow fast} {
    report_check_types -max_slew -violators -corner $corner > $report_dir/slew_routed_$corner.rpt
    set channel [open $report_dir/slew_routed_$corner.rpt]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} {
          dict set late_loads $net $iterm 1
        }
      }
    }
    close $channel
  }
  set slew_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
  set added 0
  dict for {net iterms} $late_loads {
    set iterms [dict keys $iterms]
    lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {($driver_x + $x / [llength $iterms]) / 2}]
    set y [expr {($driver_y + $y / [llength $iterms]) / 2}]
    set name [file tail $report_dir]_slew_$added
    set buffer [odb::dbInst_create $block $slew_buffer $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "$added slew buffers on routed nets with loads over the limit"
  return $added
}

# Cells as they are before an ECO, so that only what it adds or moves is
# legalized and routed again.
proc ttr_eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $before
}

proc ttr_eco_reroute {before report_dir extra_nets} {
  set block [ord::get_db_block]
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
  set ::bin [expr {round(5.0 * [$block getDefUnits])}]
  set ::cell_bins {}
  foreach item $changed_boxes {
    lassign $item box m2
    set layers [expr {$m2 ? {M1 M2} : {M1}}]
    for {set bx [expr {[$box xMin] / $::bin}]} {$bx <= [$box xMax] / $::bin} {incr bx} {
      for {set by [expr {[$box yMin] / $::bin}]} {$by <= [$box yMax] / $::bin} {incr by} {
        dict lappend ::cell_bins $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
      }
    }
  }
  set ::path_iterator [odb::dbWirePathItr]
  set ::wire_path [odb::dbWirePath]
  set ::path_shape [odb::dbWirePathShape]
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

  # Nets of the router markers of an earlier pass are routed again too. A
  # net that the earlier pass kept has no global route left, so its guides
  # are drawn around its own wires. In run 10 the ECO nets alone were routed
  # again, and all seven shorts stayed against the kept nets' wires.
  foreach net $extra_nets {
    if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      ttr_guides_from_wire $net
    }
    dict set touched [$net getName] $net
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

  # A touched net that the incremental global route left without guides
  # gets them from its own wires before they are removed, or, once it has
  # lost them, over the box of its pins. The resizer removes the wires of a
  # cell it swaps, and in runs 14 to 18 the global route did not take up
  # net5837 (56 pins), the output of place5838 after the setup repair swapped
  # it for its other threshold voltage, even with its driver connected again.
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {[llength [$net getGuides]] == 0} {
      if {$wire ne "NULL"} {
        puts "guides for [$net getName] drawn from its wires"
        ttr_guides_from_wire $net
      } else {
        puts "guides for [$net getName] drawn over its pins"
        ttr_guides_over_pins $net
      }
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set guided 0
  foreach net [dict values $touched] {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts "$guided of [dict size $touched] touched nets have a global route"
  if {$guided < [dict size $touched]} {
    set unguided [lmap net [dict values $touched] {expr {[llength [$net getGuides]] ? [continue] : [$net getName]}}]
    error "touched nets without a global route would be left without wires: $unguided"
  }
  set trunks [lmap net [ttr_trunk_nets] {expr {[dict exists $touched [$net getName]] ? $net : [continue]}}]
  puts "[ttr_lift_trunk_guides $trunks] guides of [llength $trunks] touched trunk nets moved to M6 and M7"
  # The router stops after the guide-tile iterations. On run 06 the markers
  # fell to 8 by the sixth iteration and then rose again, to over 200, as the
  # stubborn-tile iterations ripped up larger regions around the fixed wires
  # of the untouched nets.
  ttr_eco_detailed_route $report_dir
}
