# Floorplan, grid and scan checks on the placed block
source flow/setup.tcl
source flow/rules.tcl
source flow/scan.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set damage [expr {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "0"}]
set report_dir $build_dir/reports/[expr {$damage ? "check_floorplan_damaged" : "check_floorplan"}]
file mkdir $report_dir

read_db $build_dir/4_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures {}
set passes {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  lappend ::passes $message
  puts "ok   $message"
}
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc find_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return "NULL"
}

# damaged copy
# With CHECK_DAMAGE=1 the database in memory is damaged before the checks
# (one macro flipped in place, one chain cut, one VDD wire on a reserved
# track), and the run must fail on each. Nothing is written back.
if {$damage} {
  set flipped [find_inst {u_way0_bank1_low[./]}]
  set status [$flipped getPlacementStatus]
  set before [$flipped getBBox]
  set x [$before xMin]
  set y [$before yMin]
  $flipped setPlacementStatus PLACED
  $flipped setOrient R180
  set after [$flipped getBBox]
  set origin [$flipped getLocation]
  $flipped setLocation [expr {[lindex $origin 0] + $x - [$after xMin]}] \
    [expr {[lindex $origin 1] + $y - [$after yMin]}]
  $flipped setPlacementStatus $status
  set chain_flop "NULL"
  foreach inst [ttr_scan_flops] {
    if {[ttr_clock_port [$inst findITerm CLK]] eq "core_clk"} {
      set chain_flop $inst
      break
    }
  }
  [$chain_flop findITerm SI] disconnect
  set stray_track [lindex [ttr_reserved_tracks M7] 100]
  set stray [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $stray [$tech findLayer M7] [expr {$stray_track - 16}] [$core yMin] \
    [expr {$stray_track + 16}] [expr {[$core yMin] + 2000}] STRIPE
  puts "damaged: [$flipped getName] flipped to R180, SI of [$chain_flop getName] cut,\
    VDD wire on the M7 track at [um $stray_track] um"
}

# utilization at the floorplan
# Read from the floorplan database, since placement adds taps and buffers.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
odb::dbDatabase_destroy $floorplan_db
if {abs($utilization - 46.0) <= 1.0} {
  pass [format "utilization at the floorplan %.2f%%" $utilization]
} else {
  fail [format "utilization at the floorplan %.2f%%, target 46%% within 1 point" $utilization]
}

# aspect
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect / 1.4 - 1.0) <= 0.02} {
  pass [format "core aspect %.3f" $aspect]
} else {
  fail [format "core aspect %.3f, target 1.4 within 2%%" $aspect]
}

# macros
# Expected row, the side of its region edge it sits against, and the side
# its pins must face. The west macro of every pair faces east.
set scale [expr {double([$core dx]) / $dbu / 267.0}]
set site [expr {round(0.054 * $dbu)}]
proc region_x {edge_um} {
  return [expr {[$::core xMin] + round($edge_um * $::scale * $::dbu)}]
}
set plan {}
foreach {index row side edge} {0 north west 125 1 north east 152 2 south west 125 3 south east 152} {
  lappend plan [list "u_class_lookup.*u_class_sram$index\[./\]" $row $side [region_x $edge]]
}
foreach {way row} {0 north 1 south} {
  foreach {name side edge} {bank0_low west 152 bank1_low east 202 bank0_high west 202 bank1_high east 252} {
    lappend plan [list "u_tunnel_table.*u_way${way}_$name\[./\]" $row $side [region_x $edge]]
  }
}

# pin side of a macro, from its clock pin
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin [[$inst findITerm clk] getBBox]
  return [expr {[$pin xMin] < $middle ? "west" : "east"}]
}

set placed_macros {}
foreach entry $plan {
  lassign $entry pattern row side edge
  set inst [find_inst $pattern]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    fail "no macro matches $pattern"
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend placed_macros $inst
  set facing [expr {$side eq "west" ? "east" : "west"}]
  set problems {}
  if {$side eq "west" && ([$box xMin] < $edge || [$box xMin] >= $edge + $site)} {
    lappend problems "west edge at [um [expr {[$box xMin] - [$core xMin]}]] um, planned [um [expr {$edge - [$core xMin]}]] um"
  }
  if {$side eq "east" && ([$box xMax] > $edge || [$box xMax] <= $edge - $site)} {
    lappend problems "east edge at [um [expr {[$box xMax] - [$core xMin]}]] um, planned [um [expr {$edge - [$core xMin]}]] um"
  }
  if {$row eq "south" && [$box yMin] != [$core yMin]} {
    lappend problems "not against the south core edge"
  }
  if {$row eq "north" && ([$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= 48)} {
    lappend problems "not against the north core edge"
  }
  set actual_facing [pin_side $inst]
  if {$actual_facing ne $facing} {
    lappend problems "pins face $actual_facing, planned $facing"
  }
  set orient [$inst getOrient]
  set flipped_y [expr {$orient eq "MX" || $orient eq "R180"}]
  if {$orient ni {R0 MX MY R180} || $flipped_y != ($row eq "north")} {
    lappend problems "orientation $orient"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} {
    lappend problems "off the manufacturing grid"
  }
  if {[llength $problems]} {
    fail "$name: [join $problems {, }]"
  } else {
    pass "$name $orient, $row row, pins face $facing"
  }
}

# halos and keep-outs
set keepouts {}
foreach inst $placed_macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < 2000 || [$halo yMin] < 2000 || [$halo xMax] < 2000 || [$halo yMax] < 2000} {
    fail "[$inst getName] has no 2 um halo"
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      fail "row [$row getName] enters the keep-out of $name"
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 20} {
        fail "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 20} {
  fail "$intruders rows and cells in macro keep-outs in all"
}
if {[llength $keepouts] == 12 && $intruders == 0} {
  pass "12 macro halos of 2 um, no row or cell inside"
}

# pin sides
proc edge_of {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] == [$::die xMin]} {
    return west
  }
  if {[$box xMax] == [$::die xMax]} {
    return east
  }
  if {[$box yMin] == [$::die yMin]} {
    return south
  }
  if {[$box yMax] == [$::die yMax]} {
    return north
  }
  return inside
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  switch -regexp -- $name {
    {^s_} { set planned west }
    {^desc_} { set planned east }
    {^ahb_} { set planned north }
    {^(test_mode|scan_en|scan_in|scan_out)} { set planned south }
    {^(core|fabric)_(clk|rst_n)$} { set planned north }
    default { set planned unknown }
  }
  set edge [edge_of $bterm]
  incr checked
  if {$edge ne $planned} {
    fail "pin $name on the $edge edge, planned $planned"
    incr misplaced
    continue
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "pin $name on $layer"
    incr misplaced
  }
  if {[regexp {_(clk|rst_n)$} $name]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 5 * $dbu} {
      fail "pin $name is more than 5 um from the middle of the north edge"
      incr misplaced
    }
  }
}
if {$misplaced == 0} {
  pass "$checked signal pins on their edges, clocks and resets within 5 um of the middle"
}

# scan chains
# A chain is followed from scan_in through buffers to each SI and on from
# that flop's QN, until the net reaches scan_out.
proc buffered_loads {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $loads $ports]
}

proc buffered_source {net} {
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set scan_flops [ttr_scan_flops]
set chained {}
set lengths {}
set sound_chains 0
set chain_report [open $report_dir/scan_chains.rpt w]
puts $chain_report [format "%-6s %-11s %7s  %s" chain domain length last]
for {set index 0} {$index < 16} {incr index} {
  set planned_domain [expr {$index == $::ttr_fabric_chain ? "fabric_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set broken ""
  while 1 {
    lassign [buffered_loads $net] loads ports
    if {"scan_out\[$index\]" in $ports} {
      if {[llength $loads]} {
        set broken "scan_out\[$index\] and an SI share a net"
      }
      break
    }
    if {[llength $loads] != 1} {
      set broken "[llength $loads] SI pins after [expr {[llength $chain] ? [[lindex $chain end] getName] : "scan_in\[$index\]"}]"
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $chained $inst]} {
      set broken "loop at [$inst getName]"
      break
    }
    dict set chained $inst $index
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "[$inst getName] has no QN net"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $index is broken: $broken"
    continue
  }
  if {[llength $chain] == 0} {
    fail "chain $index is empty"
    continue
  }
  set domains {}
  foreach inst $chain {
    dict incr domains [ttr_clock_port [$inst findITerm CLK]]
  }
  set last [lindex $chain end]
  if {[dict keys $domains] ne [list $planned_domain]} {
    fail "chain $index mixes or misses its domain: $domains"
  } elseif {[ttr_is_sync_first_stage $last] || [ttr_is_sync_first_stage [lindex $chain 0]]} {
    fail "chain $index ends on a synchronizer's first stage"
  } else {
    incr sound_chains
  }
  if {$index != $::ttr_fabric_chain} {
    lappend lengths [llength $chain]
  }
  puts $chain_report [format "%-6d %-11s %7d  %s" $index [dict keys $domains] [llength $chain] [$last getName]]
}
close $chain_report
if {$sound_chains == 16} {
  pass "16 chains, each in its own domain with chain 15 on fabric_clk, none ending on a synchronizer's first stage"
}
if {[llength $lengths] == $::ttr_core_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest <= 0.1 * $longest} {
    pass "15 core chains of $shortest to $longest flops"
  } else {
    fail "core chains from $shortest to $longest flops, more than 10% apart"
  }
}
set unchained 0
set loose_enable 0
foreach inst $scan_flops {
  if {![dict exists $chained $inst]} {
    incr unchained
  }
  if {[buffered_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr loose_enable
  }
}
if {$unchained} {
  fail "$unchained of [llength $scan_flops] scan flops are in no chain"
} else {
  pass "all [llength $scan_flops] scan flops in 16 chains"
}
if {$loose_enable} {
  fail "$loose_enable scan flops have SE from elsewhere than scan_en"
} else {
  pass "SE of every scan flop from scan_en"
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain DFFHQN flops were not swapped for scan flops"
}

# padding on pin-dense masters
# Each such cell keeps one free site beside it on both sides, or abuts a
# neighbour that is padded too. Only movable neighbours are counted, since
# the legalizer pads against cells it places.
set dense [ttr_pin_dense_masters]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $dense}] \
    [$inst getPlacementStatus] [$inst getName]]
}
set padded 0
set crowded 0
dict for {y members} $rows {
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $members $k] x1 x2 is_dense status name
    if {!$is_dense} {
      continue
    }
    if {$status ne "PLACED"} {
      incr crowded
      fail "$name is not placed"
      continue
    }
    incr padded
    foreach neighbour [list [expr {$k - 1}] [expr {$k + 1}]] {
      if {$neighbour < 0 || $neighbour >= $count} {
        continue
      }
      lassign [lindex $members $neighbour] n1 n2 neighbour_dense neighbour_status
      if {$neighbour_status ne "PLACED"} {
        continue
      }
      set gap [expr {$neighbour < $k ? $x1 - $n2 : $n1 - $x2}]
      if {$gap < $site} {
        incr crowded
        if {$crowded <= 20} {
          fail "$name has [um $gap] um beside a neighbour, less than one site of padding"
        }
      }
    }
  }
}
if {$padded == 0} {
  fail "no pin-dense cell found, so padding could not be judged"
} elseif {$crowded == 0} {
  pass "$padded pin-dense cells keep a site free on both sides"
} else {
  fail "$crowded sides of pin-dense cells without padding"
}

# reserved tracks
# Shapes of every kind on M6 and M7 are held against the reserved tracks:
# supply wires and vias, pins and cell geometry. Signal wiring does not exist
# yet at placement, and a routed database is refused rather than half judged.
proc reserved_hits {layer_name lo hi} {
  set tracks $::reserved($layer_name)
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set first [expr {max(int(floor(double($lo - $::half($layer_name) - $origin) / $pitch)) + 1, 0)}]
  set track [expr {$origin + $first * $pitch}]
  return [expr {$track < $hi + $::half($layer_name) && $track <= [lindex $tracks end]}]
}

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set reserved($layer_name) [ttr_reserved_tracks $layer_name]
  set half($layer_name) [expr {[$layer getWidth] / 2}]
  set horizontal($layer_name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks $reserved($layer_name)
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  for {set k 1} {$k < [llength $tracks]} {incr k} {
    if {[lindex $tracks $k] - [lindex $tracks [expr {$k - 1}]] != $pitch} {
      fail "reserved $layer_name tracks are not evenly spaced"
      break
    }
  }
}

proc check_shape {layer_name x1 y1 x2 y2 owner} {
  if {$layer_name ni {M6 M7}} {
    return 0
  }
  if {$::horizontal($layer_name)} {
    set hit [reserved_hits $layer_name $y1 $y2]
  } else {
    set hit [reserved_hits $layer_name $x1 $x2]
  }
  if {$hit} {
    incr ::reserved_hits_count
    if {$::reserved_hits_count <= 20} {
      fail "$owner has a $layer_name shape on a reserved track at ([um $x1] [um $y1]) ([um $x2] [um $y2])"
    }
  }
  return 1
}

set reserved_hits_count 0
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set frame [$via getBBox]
        set x [expr {[$sbox xMin] - [$frame xMin]}]
        set y [expr {[$sbox yMin] - [$frame yMin]}]
        foreach box [$via getBoxes] {
          incr shapes [check_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [$net getName]]
        }
      } else {
        incr shapes [check_shape [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] \
          [$sbox xMax] [$sbox yMax] [$net getName]]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    fail "[$net getName] has routed wiring, which this check does not read"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes [check_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] "pin [$bterm getName]"]
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set upper 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] in {M6 M7}} {
      set upper 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M6 M7}} {
          set upper 1
        }
      }
    }
  }
  if {$upper} {
    fail "master $name has M6 or M7 geometry, which this check does not place"
  }
}
if {$reserved_hits_count > 20} {
  fail "$reserved_hits_count shapes on reserved tracks in all"
}

# the blockages themselves
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  if {$layer_name ni {M6 M7}} {
    continue
  }
  if {$horizontal($layer_name)} {
    set covers [expr {[$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set covers [expr {[$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {$covers} {
    dict set blocked $layer_name $centre 1
  }
}
set unblocked 0
foreach layer_name {M6 M7} {
  foreach track $reserved($layer_name) {
    if {![dict exists $blocked $layer_name $track]} {
      incr unblocked
    }
  }
}
if {$unblocked} {
  fail "$unblocked reserved tracks have no blockage over the core"
}
if {$reserved_hits_count == 0 && $unblocked == 0} {
  pass "[llength $reserved(M6)] M6 and [llength $reserved(M7)] M7 reserved tracks blocked over the core, free of $shapes M6 and M7 shapes"
}

# supply pins and routing layers
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] ne "M8"} {
    fail "$net_name pins on [expr {[dict size $layers] ? [dict keys $layers] : "no layer"}], planned M8"
  } else {
    pass "$net_name pins on M8"
  }
}
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set low_name [expr {$low > 0 ? [[$tech findRoutingLayer $low] getName] : "unset"}]
set high_name [expr {$high > 0 ? [[$tech findRoutingLayer $high] getName] : "unset"}]
if {$low_name eq "M2" && $high_name eq "M7"} {
  pass "routing layers M2 to M7"
} else {
  fail "routing layers $low_name to $high_name, planned M2 to M7"
}

# verdict
set summary [open $report_dir/summary.rpt w]
foreach message $passes {
  puts $summary "ok   $message"
}
foreach message $failures {
  puts $summary "FAIL $message"
}
close $summary
if {[llength $failures]} {
  puts "[llength $failures] floorplan checks failed"
  exit 1
}
puts "all [llength $passes] floorplan checks passed"
