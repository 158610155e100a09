# Clock trunk layers, pin-dense padding and reserved tracks of a database given as $DESIGN
source flow/rules.tcl

if {![info exists ::env(DESIGN)] || ![file exists $::env(DESIGN)]} {
  puts "FAIL give the database as DESIGN=path"
  exit 1
}
set start [clock milliseconds]
read_db $::env(DESIGN)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set damage [expr {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "0"}]

set verdicts {}
proc verdict {ok rule message} {
  lappend ::verdicts $ok
  puts "[expr {$ok ? "PASS" : "FAIL"}] $rule: $message"
}
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc lookup {dictionary args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return 0
}

# wire shapes
# Segments come with their end extensions. A via gives one box per layer,
# placed from the via's own bounding box.
proc via_boxes {via x y} {
  set frame [$via getBBox]
  set dx [expr {$x - [$frame xMin]}]
  set dy [expr {$y - [$frame yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] \
      [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}] via]
  }
  return $boxes
}

set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[via_boxes $via [$shape xMin] [$shape yMin]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $shapes
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "$routed nets with routed wiring"

# clock network
# Traced from each clock port through buffers, inverters and the root clock
# gates. A net that drives a register or macro clock pin is a leaf, even when
# it also drives the next buffer level or a gate. The global router gives the
# clock layer range only to nets that drive no register, so a leaf keeps the
# signal range and is not held to M6 and M7 here.
proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

set clock_nets {}
set mixed 0
foreach clock {core_clk fabric_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    continue
  }
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets $net]} {
      continue
    }
    set sinks 0
    set stages 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output "NULL"
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {![$master isBlock] && [is_buffer $master]} {
        set output [$inst getFirstOutput]
      } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr sinks
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr stages
        lappend queue [$output getNet]
      }
    }
    dict set clock_nets $net [expr {$sinks ? "leaf" : "trunk"}]
    if {$sinks && $stages} {
      incr mixed
    }
  }
}
set trunks [dict keys [dict filter $clock_nets value trunk]]
set leaves [expr {[dict size $clock_nets] - [llength $trunks]}]
puts "clock nets: [llength $trunks] trunk, $leaves leaf, $mixed of the leaves also drive a buffer or gate"

# reserved tracks
set reserved_layers {M6 M7}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set tracks [ttr_reserved_tracks $layer_name]
  set origin($layer_name) [lindex $tracks 0]
  set pitch($layer_name) [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set last($layer_name) [lindex $tracks end]
  set count($layer_name) [llength $tracks]
  set half($layer_name) [expr {[$layer getWidth] / 2}]
  set horizontal($layer_name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  for {set k 1} {$k < [llength $tracks]} {incr k} {
    if {[lindex $tracks $k] - [lindex $tracks [expr {$k - 1}]] != $pitch($layer_name)} {
      puts "FAIL reserved $layer_name tracks are not evenly spaced"
      exit 1
    }
  }
}

# damaged copy
# With CHECK_DAMAGE=1 a trunk net gets a 20 um M3 wire, a signal net an M6
# wire along a reserved track, and a cell is pushed against a pin-dense
# cell, all in memory. Each rule must then fail. Nothing is written back.
proc append_wire {net layer_name x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
  } else {
    $encoder append $wire
  }
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

set dense [ttr_pin_dense_masters]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
proc is_filler {master} {
  return [expr {[$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# standard cells by row, fillers left out
proc cell_rows {} {
  set rows {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $::dense}] \
      [$inst isPlaced] [$inst getName] $inst]
  }
  dict for {y members} $rows {
    dict set rows $y [lsort -integer -index 0 $members]
  }
  return $rows
}

if {$damage && $routed} {
  foreach trunk [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
    if {[$trunk getFirstOutput] ne "NULL" && [$trunk getWire] ne "NULL"} {
      break
    }
  }
  set driver [[$trunk getFirstOutput] getBBox]
  set x [expr {([$driver xMin] + [$driver xMax]) / 2}]
  append_wire $trunk M3 $x [$driver yMax] $x [expr {[$driver yMax] + 20 * $dbu}]
  puts "damaged: 20 um of M3 on trunk net [$trunk getName] at x [um $x] um"

  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $clock_nets $net] && [$net getWire] ne "NULL"} {
      break
    }
  }
  lassign [lindex [wire_shapes [$net getWire]] 0] layer_name x y
  set track [expr {$origin(M6) + $pitch(M6) * (($y - $origin(M6)) / $pitch(M6) + 1)}]
  append_wire $net M6 $x $track [expr {$x + 5 * $dbu}] $track
  puts "damaged: M6 wire of [$net getName] on the reserved track at y [um $track] um"
}
if {$damage} {
  set moved ""
  dict for {y members} [cell_rows] {
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
      lassign $left x1 x2 is_dense placed name inst
      lassign $right n1 n2 neighbour_dense neighbour_placed neighbour_name moved
      if {$is_dense && !$neighbour_dense && $n1 - $x2 >= $site} {
        break
      }
      set moved ""
    }
    if {$moved ne ""} {
      break
    }
  }
  $moved setLocation $x2 [lindex [$moved getLocation] 1]
  puts "damaged: [$moved getName] moved against [$inst getName]"
}

# one pass over every net
set trunk_length {}
set stubs 0
set strays 0
set first_stray ""
set unrouted_trunks 0
# Below M6 a trunk may only reach its pins. A segment there counts as pin
# access when it lies within 2 um of a pin of its own net, which holds the
# router's access stacks and the short jogs beside them.
set stub_reach [expr {round(2.0 * $dbu)}]
set hits 0
set first_hit ""
set checked {}

proc reserved_hit {layer_name x1 y1 x2 y2} {
  if {$::horizontal($layer_name)} {
    set lo $y1
    set hi $y2
  } else {
    set lo $x1
    set hi $x2
  }
  set origin $::origin($layer_name)
  set pitch $::pitch($layer_name)
  set half $::half($layer_name)
  set index [expr {max(int(floor(double($lo - $half - $origin) / $pitch)) + 1, 0)}]
  set track [expr {$origin + $index * $pitch}]
  return [expr {$track - $half < $hi && $track <= $::last($layer_name)}]
}

proc note_hit {owner layer_name x1 y1 x2 y2 kind} {
  dict incr ::checked $kind
  if {[reserved_hit $layer_name $x1 $y1 $x2 $y2]} {
    incr ::hits
    if {$::first_hit eq ""} {
      set ::first_hit "$owner $kind on $layer_name at ([um $x1] [um $y1]) ([um $x2] [um $y2])"
    }
  }
}

proc near_pin {pins x1 y1 x2 y2} {
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    if {$x1 >= $px1 - $::stub_reach && $x2 <= $px2 + $::stub_reach
        && $y1 >= $py1 - $::stub_reach && $y2 <= $py2 + $::stub_reach} {
      return 1
    }
  }
  return 0
}

foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set trunk [expr {[dict exists $clock_nets $net] && [dict get $clock_nets $net] eq "trunk"}]
  if {$wire ne "NULL"} {
    set shapes [wire_shapes $wire]
    foreach shape $shapes {
      lassign $shape layer_name x1 y1 x2 y2 kind
      if {$layer_name in $reserved_layers} {
        note_hit "net $name" $layer_name $x1 $y1 $x2 $y2 $kind
      }
    }
    if {$trunk} {
      set pins {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach shape $shapes {
        lassign $shape layer_name x1 y1 x2 y2 kind
        if {$kind ne "wire"} {
          continue
        }
        set length [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
        dict set trunk_length $layer_name [expr {[lookup $trunk_length $layer_name] + $length}]
        if {$layer_name in {M6 M7}} {
          continue
        }
        if {[near_pin $pins $x1 $y1 $x2 $y2]} {
          incr stubs
          dict set trunk_length stub $layer_name [expr {[lookup $trunk_length stub $layer_name] + $length}]
          continue
        }
        incr strays
        if {$first_stray eq ""} {
          set first_stray "net $name $layer_name at ([um $x1] [um $y1]) ([um $x2] [um $y2]), [um $length] um"
        }
      }
    }
  } elseif {$trunk} {
    incr unrouted_trunks
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach box [via_boxes $via [$sbox xMin] [$sbox yMin]] {
          lassign $box layer_name x1 y1 x2 y2
          if {$layer_name in $reserved_layers} {
            note_hit "net $name" $layer_name $x1 $y1 $x2 $y2 "special via"
          }
        }
      } else {
        set layer_name [[$sbox getTechLayer] getName]
        if {$layer_name in $reserved_layers} {
          note_hit "net $name" $layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] "special wire"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in $reserved_layers} {
        note_hit "pin [$bterm getName]" $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin
      }
    }
  }
}

# Cell geometry on M6 or M7 would need placing per instance, which this
# check does not do, so such a master stops the rule.
set upper_masters {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $reserved_layers} {
      lappend upper_masters [$master getName]
      break
    }
  }
}

# rule 1: clock trunk layers
set rule "trunk layers"
if {$routed == 0} {
  verdict 0 $rule "database is not routed"
} elseif {[dict size $clock_nets] == 0} {
  verdict 0 $rule "no clock nets found from core_clk or fabric_clk"
} elseif {[llength $trunks] == 0} {
  verdict 0 $rule "no trunk nets, the clocks have no buffer tree"
} elseif {$unrouted_trunks} {
  verdict 0 $rule "$unrouted_trunks of [llength $trunks] trunk nets have no wiring"
} elseif {$strays} {
  verdict 0 $rule "$strays segments off M6-M7, first: $first_stray"
} else {
  verdict 1 $rule "[llength $trunks] trunk nets, all wires on M6-M7 apart from $stubs pin-access stubs within [um $stub_reach] um of a pin"
}
if {[dict size $trunk_length]} {
  puts [format "  %-6s %12s %12s" layer "trunk (um)" "stubs (um)"]
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {[dict exists $trunk_length $layer_name]} {
      puts [format "  %-6s %12.1f %12.1f" $layer_name [expr {[dict get $trunk_length $layer_name] / double($dbu)}] \
        [expr {[lookup $trunk_length stub $layer_name] / double($dbu)}]]
    }
  }
}

# rule 2: pin-dense padding
# Every pin-dense cell needs a free site on both sides or an abutting
# neighbour that is padded too. Fillers, decaps and taps count as free space.
set rule "padding"
set padded 0
set abutting 0
set crowded 0
set unplaced 0
set first_crowded ""
dict for {y members} [cell_rows] {
  set total [llength $members]
  for {set k 0} {$k < $total} {incr k} {
    lassign [lindex $members $k] x1 x2 is_dense placed name
    if {!$is_dense} {
      continue
    }
    if {!$placed} {
      incr unplaced
      continue
    }
    incr padded
    foreach neighbour [list [expr {$k - 1}] [expr {$k + 1}]] {
      if {$neighbour < 0 || $neighbour >= $total} {
        continue
      }
      lassign [lindex $members $neighbour] n1 n2 neighbour_dense neighbour_placed neighbour_name
      set gap [expr {$neighbour < $k ? $x1 - $n2 : $n1 - $x2}]
      if {$gap >= $site} {
        continue
      }
      if {$gap == 0 && $neighbour_dense} {
        incr abutting
        continue
      }
      incr crowded
      if {$first_crowded eq ""} {
        set first_crowded "$name with [um $gap] um to $neighbour_name"
      }
    }
  }
}
if {$padded == 0} {
  verdict 0 $rule "no placed pin-dense cell found"
} elseif {$unplaced || $crowded} {
  verdict 0 $rule "$crowded sides without padding and $unplaced unplaced of [expr {$padded + $unplaced}] pin-dense cells, first: $first_crowded"
} else {
  verdict 1 $rule "$padded pin-dense cells with a free site on both sides, $abutting sides against a padded cell"
}

# rule 3: reserved tracks
set rule "reserved tracks"
set figures {}
foreach kind {wire via "special wire" "special via" pin} {
  lappend figures "[lookup $checked $kind] [expr {$kind eq "via" ? "via boxes" : "${kind}s"}]"
}
if {$routed == 0} {
  verdict 0 $rule "database is not routed"
} elseif {[llength $upper_masters]} {
  verdict 0 $rule "masters with M6 or M7 geometry: [lsort $upper_masters]"
} elseif {[lookup $checked wire] == 0 || [lookup $checked "special wire"] == 0} {
  verdict 0 $rule "no signal or no supply shape on M6 and M7, so the wiring was not read"
} elseif {$hits} {
  verdict 0 $rule "$hits shapes, first: $first_hit"
} else {
  verdict 1 $rule "$count(M6) M6 and $count(M7) M7 tracks clear of [join $figures {, }]"
}

# total
set passed [llength [lsearch -all $verdicts 1]]
set failed [expr {[llength $verdicts] - $passed}]
puts [format "check_rules: %d passed, %d failed in %.0f s" $passed $failed [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$failed} {
  exit 1
}
