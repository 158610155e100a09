# Rivanna-TTR clock tree
source flow/setup.tcl
source flow/rules.tcl
source flow/repair.tcl
source flow/trunks.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/cts
file mkdir $report_dir

read_db $build_dir/4_place.odb
read_mode_sdc func
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# root gates at the core centre
# The section gates and their enable flops form one cluster at the centre,
# so the trunk from the north pin is short and the same for every section.
# Each enable flop sits in the row next to its gate. The gates are FIRM,
# because the tree builder otherwise moves every gate to the middle of its
# sinks (run 19 had the input gate 80 um west of the centre and the register
# file's 36 um north), and balances the unequal root wires with delay buffers.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set centre_row "NULL"
foreach row [$block getRows] {
  set origin_y [lindex [$row getOrigin] 1]
  set row_box [$row getBBox]
  if {[$row_box xMin] > $centre_x - 10 * $dbu || [$row_box xMax] < $centre_x + 10 * $dbu} {
    continue
  }
  if {$centre_row eq "NULL" || abs($origin_y - $centre_y) < abs([lindex [$centre_row getOrigin] 1] - $centre_y)} {
    set centre_row $row
  }
}
lassign [$centre_row getOrigin] row_x row_y
set site_width [[$centre_row getSite] getWidth]
set row_height [[$centre_row getSite] getHeight]
set flop_row "NULL"
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[lindex [$row getOrigin] 1] == $row_y - $row_height && [$row_box xMin] <= $centre_x && [$row_box xMax] >= $centre_x} {
    set flop_row $row
  }
}
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
set gate_pitch [expr {round(2.0 * $dbu / $site_width) * $site_width}]
set column 0
foreach gate $gates {
  set x [expr {$row_x + round(double($centre_x - $row_x) / $site_width) * $site_width + ($column - [llength $gates] / 2) * $gate_pitch}]
  $gate setOrient [$centre_row getOrient]
  $gate setLocation $x $row_y
  $gate setPlacementStatus FIRM
  set enable_net [[$gate findITerm ENA] getNet]
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
      $flop setOrient [$flop_row getOrient]
      $flop setLocation $x [expr {$row_y - $row_height}]
      $flop setPlacementStatus PLACED
    }
  }
  incr column
}
puts "[llength $gates] root gates placed at the core centre"

# a buffer beside each root gate
# The gates are ICGx2 cells, and the tree builder places each section's first
# buffer at the middle of its registers, up to 108 um away (run 21). The weak
# gates then drove those wires slowly, and the tree builder delayed the other
# gates' clock inputs by 106 to 228 ps to match the slowest. With a BUFx16f
# in the row above each gate, driving the section's net, the placed estimate
# on run 20's placement put the section means at 327.0 to 340.6 ps, against
# 364.8 to 386.7 ps without them.
set gate_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[lindex [$row getOrigin] 1] == $row_y + $row_height && [$row_box xMin] <= $centre_x && [$row_box xMax] >= $centre_x} {
    set buffer_row $row
  }
}
set section_nets {}
foreach gate $gates {
  set gate_clock [$gate findITerm GCLK]
  set section_net [$gate_clock getNet]
  lappend section_nets [$section_net getName]
  set gate_net [odb::dbNet_create $block [$section_net getName]_gate]
  $gate_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $gate_buffer_master [$gate getName]_buffer]
  $gate_clock disconnect
  $gate_clock connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $section_net
  lassign [$gate getLocation] x y
  $buffer setOrient [$buffer_row getOrient]
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus FIRM
}
puts "[llength $gates] root gate buffers placed"

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off before
# the tree is built and joined to the nearest leaf of their section's tree
# afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_clocks [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "[llength $macro_clocks] SRAM clock pins taken off the tree"

# clock root at the pin
# The SDC drives the port from a BUFx4. In run 25 that drove the 90 um of
# wire from the north pin to the tree builder's first buffer at the core
# centre, and two buffer levels there brought the gates' clock to 106 ps. A
# BUFx16f in the highest row that spans the pin's x (under the class table
# macros, 44 um below the pin) now drives the wire straight to the root
# gates, and a second one near the gates takes the free-running registers.
# The tree builder gets only the nets below those, so it adds no level
# above the gates. On run 20's placement the root buffer switched at 62 ps.
set core_port [$block findBTerm core_clk]
set port_net [$core_port getNet]
set pin_box [[lindex [$core_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_row "NULL"
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] > $pin_x || [$row_box xMax] < $pin_x} {
    continue
  }
  if {$top_row eq "NULL" || [$row_box yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root_buffer [odb::dbInst_create $block $gate_buffer_master core_clk_root_buffer]
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setOrient [$top_row getOrient]
$root_buffer setLocation [expr {$pin_x - $pin_x % $site_width}] [[$top_row getBBox] yMin]
$root_buffer setPlacementStatus PLACED

set free_net [odb::dbNet_create $block core_clk_free]
$free_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $free_net
  }
}
set free_buffer [odb::dbInst_create $block $gate_buffer_master core_clk_free_buffer]
[$free_buffer findITerm A] connect $root_net
[$free_buffer findITerm Y] connect $free_net
$free_buffer setOrient [$centre_row getOrient]
$free_buffer setLocation [expr {$row_x + round(double($centre_x - $row_x) / $site_width) * $site_width}] [expr {$row_y - 2 * $row_height}]
$free_buffer setPlacementStatus PLACED
puts "core_clk root buffer at the pin, [llength [$free_net getITerms]] free-running clock pins on their own buffer"

# The list goes to the tree builder as one string, not as a Tcl list, which
# would brace the walker's name with its escaped brackets.
set tree_nets [concat $section_nets [list [$free_net getName] [[[$block findBTerm fabric_clk] getNet] getName]]]

# clock tree
# The clock wires are estimated on M5, whose resistance is near that of the
# M6 and M7 trunks, rather than the platform's 51 ohm/um. Clusters of 24
# within 50 um on BUFx8 to BUFx16f cut the largest insertion delay from 494
# to 418 ps against clusters of 16 within 40 um on BUFx4 to BUFx12. Once the
# wide nets below are split, clusters of 16 within 35 um on the larger
# buffers give the better tree on the placed block of run 07: 57.5 ps of
# skew and 378 ps of insertion at the slow corner, against 146 and 445 ps
# with clusters of 24. Dummy loads are left out: the tree builder hung large
# inverters (CKINVDCx20) on trunk nets for balance, which gave one trunk net
# 400 ps of slew in run 06.
set_wire_rc -clock -layer M5
ttr_apply_padding
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 35 \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none \
  -clk_nets [join $tree_nets " "]

# SRAM clock pins onto the leaves
# Each macro gets a leaf buffer of its own, a copy of the nearest leaf buffer
# of its section, fed from the same net and placed at the macro's clock pin.
# The macro is then clocked at its neighbours' delay, and no leaf net takes
# the long wire to the pin. On run 06, where the pins joined the nearest leaf
# net, those nets had the worst clock slew (up to 140 ps at the slow corner).
# This comes before the splits below, which then count the new buffers. In
# run 25 they came after, and one tunnel table branch net drove 14 buffers
# with 57.6 ps of slew.
proc leaf_drivers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set flops 0
    set next {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $current
    }
    lappend queue {*}$next
  }
  return $leaves
}

foreach item $macro_clocks {
  lassign $item inst net_name
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach leaf [leaf_drivers [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    lassign [$driver getAvgXY] ok x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of $net_name found for [$inst getName]"
  }
  set leaf_inst [$best getInst]
  set input_net [[$leaf_inst findITerm A] getNet]
  set name clkbuf_macro_[string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] $name]
  set macro_net [odb::dbNet_create $block clknet_macro_[string map {. _} [$inst getName]]]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  # at the pin; legalization moves it to the nearest free site off the macro
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%-40s on %-36s fed from %s, nearest leaf %.1f um away" [$inst getName] \
    [$macro_net getName] [$input_net getName] [expr {double($best_distance) / $dbu}]]
}

# wide leaves split in two
# The leaf nets route on M2 to M4, whose resistance is two to four times
# that of M6 and M7. In run 06 the leaf nets that reached 60 ps of slew at
# the slow corner once routed, up to 168 ps, were all over 30 um across
# (half perimeter of their pins). Each such leaf gets a second buffer, a
# copy of the first on the same input net, and the sinks are split at the
# median along the longer side, each half driven from its centroid.
set split_limit [expr {30 * $dbu}]
proc pin_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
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

# Nets that drive only leaf buffers are split the same way above 60 um.
# The regfile's section spans the core, and in run 07 its nets of this level
# reached 155 um with 15 leaf buffers and, routed, 651 ps of slew at the far
# ones. Buffering such nets along the wire (repair_clock_nets at 60 um) cut
# the slew as much but gave 136 ps of skew, because only some branches got
# the extra level. A copy of the driver keeps every branch at the same depth.
set branch_limit [expr {60 * $dbu}]

# A net higher up, split this way, moved a copy of the tunnel section's first
# buffer 60 um from its gate, so only nets of leaf buffers are split.
proc drives_leaves {sinks} {
  foreach iterm $sinks {
    set registers 0
    foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      return 0
    }
  }
  return 1
}

# A half that is still too wide is split again on the next pass.
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set masters [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}]
    if {[llength [lsearch -all -not $masters BUF*]] == 0} {
      if {![drives_leaves $sinks]} {
        continue
      }
      set limit $branch_limit
      set fewest 8
    } elseif {[lsearch -regexp $masters {^(BUF|INV|CKINV|ICG)}] >= 0} {
      continue
    } else {
      set limit $split_limit
      set fewest 4
    }
    lassign [pin_box [concat $sinks [list $driver]]] x1 y1 x2 y2
    if {$x2 - $x1 + $y2 - $y1 <= $limit || [llength $sinks] < $fewest} {
      continue
    }
    set axis [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
    set order [lsort -integer -index $axis [lmap iterm $sinks {
      list $iterm {*}[lrange [$iterm getAvgXY] 1 2]
    }]]
    set half [expr {[llength $order] / 2}]
    set first [lmap item [lrange $order 0 [expr {$half - 1}]] {lindex $item 0}]
    set second [lmap item [lrange $order $half end] {lindex $item 0}]
    set leaf [$driver getInst]
    set twin [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_part$split]
    set twin_net [odb::dbNet_create $block [$net getName]_part$split]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$leaf findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $twin_net
    }
    place_at_centroid $leaf $first
    place_at_centroid $twin $second
    incr split
  }
}
puts "$split clock buffers added to split leaf nets over [expr {$split_limit / $dbu}] um and branch nets over [expr {$branch_limit / $dbu}] um"

# leaves dealt to the nearest branch buffer
# A split half sits at the middle of its own leaves, and a leaf can be left
# on a branch buffer that moved away with the others. In run 25 the register
# file's latest leaf buffer sat 4 um from the source of its branch net but
# hung on a buffer 44 um east of it, and its registers came 48 ps after the
# section's mean. The leaves of all branch buffers on one net are dealt out
# again, nearest first, each branch buffer taking at most a quarter more
# than an even share, and the branch buffers move to the middle of their
# leaves. Three rounds of this settle.
set branch_groups {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [lsearch -all -not [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] BUF*]] > 0} {
    continue
  }
  if {![drives_leaves $loads]} {
    continue
  }
  dict lappend branch_groups [[[$driver getInst] findITerm A] getNet] [$driver getInst]
}
set regrouped 0
dict for {input branches} $branch_groups {
  if {[llength $branches] < 2} {
    continue
  }
  set leaves {}
  foreach branch $branches {
    foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves $iterm
      }
    }
  }
  set share [expr {int(ceil(1.25 * [llength $leaves] / [llength $branches]))}]
  for {set round 0} {$round < 3} {incr round} {
    set pairs {}
    foreach leaf $leaves {
      lassign [$leaf getAvgXY] ok leaf_x leaf_y
      foreach branch $branches {
        lassign [[$branch findITerm Y] getAvgXY] ok branch_x branch_y
        lappend pairs [list [expr {abs($leaf_x - $branch_x) + abs($leaf_y - $branch_y)}] $leaf $branch]
      }
    }
    set owner {}
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance leaf branch
      if {[dict exists $owner $leaf] || ([dict exists $taken $branch] && [dict get $taken $branch] >= $share)} {
        continue
      }
      dict set owner $leaf $branch
      dict incr taken $branch
    }
    if {[dict size $taken] < [llength $branches]} {
      break
    }
    foreach leaf $leaves {
      set net [[[dict get $owner $leaf] findITerm Y] getNet]
      if {[$leaf getNet] ne $net} {
        $leaf disconnect
        $leaf connect $net
        incr regrouped
      }
    }
    foreach branch $branches {
      set own {}
      foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend own $iterm
        }
      }
      place_at_centroid $branch $own
    }
  }
}
puts "$regrouped leaf buffers moved to a nearer branch buffer in [dict size $branch_groups] groups"

# long branch nets shared with the net above
# The split halves sit at the middle of their leaves, so the net above them
# can reach far out from a buffer that the tree builder left near the root.
# In run 24 one branch net of the register file ran 86 um east from the core
# centre and reached its far buffers with 182 ps of slew and 60 ps of wire
# delay, and its registers came 80 ps after the rest of the section. A buffer
# that drives only buffers, more than 60 um from the farthest of them, moves
# to halfway between its own driver and the middle of its loads. The wire is
# then shared by two drivers, and no branch gets an extra level.
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [lsearch -all -not [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] BUF*]] > 0} {
    continue
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set reach 0
  set load_x 0
  set load_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    incr load_x $x
    incr load_y $y
  }
  if {$reach <= $branch_limit} {
    continue
  }
  set input [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$input eq "NULL"} {
    continue
  }
  lassign [$input getAvgXY] ok input_x input_y
  set x [expr {($input_x + $load_x / [llength $loads]) / 2}]
  set y [expr {($input_y + $load_y / [llength $loads]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s moved to %.1f %.1f, %.1f um from its farthest load before" [$buffer getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($reach) / $dbu}]]
  incr moved
}
puts "$moved branch buffers moved toward their loads"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
ttr_apply_padding
detailed_placement

# sections balanced
# The tree builder builds each section's tree on its own and does not
# balance them against each other or against the free-running registers
# (valid chain, credit counter, enable flops and synchronizers). On run 20's
# placement the section means at the slow corner spread from 248.6 ps (key
# builder) to 309.4 ps (descriptor queue), and the free-running registers
# came 119.9 ps ahead of the latest section. BUFx16f stages, about 19 ps each,
# go in front of each section's first buffer until its mean is within 12 ps
# of the latest section's mean.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        dict set sinks [$inst getName] 1
      }
    }
  }
  return $sinks
}

proc section_means {heads} {
  set section_of {}
  foreach head $heads {
    dict for {name value} [clock_sinks [[$head findITerm Y] getNet]] {
      dict set section_of $name $head
    }
  }
  lassign [::clock_arrival::measure core_clk] name pins means
  set sums {}
  set counts {}
  dict for {pin corners} $pins {
    set sink [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $section_of $sink]} {
      set head [dict get $section_of $sink]
      dict set sums $head [expr {[lookup $sums $head] + 1e12 * [dict get $corners slow]}]
      dict incr counts $head
    }
  }
  foreach head $heads {
    if {![dict exists $counts $head]} {
      error "no timed register below [$head getName]"
    }
  }
  return [dict map {head sum} $sums {expr {$sum / [dict get $counts $head]}}]
}

proc lookup {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

# A stage goes in front of the head buffer, stacked in the rows beside it.
proc add_stage {head master index step} {
  set block [ord::get_db_block]
  set name [$head getName]_stage$index
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set stage [odb::dbInst_create $block $master $name]
  set input [$head findITerm A]
  [$stage findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$stage findITerm Y] connect $net
  lassign [$head getLocation] x y
  $stage setOrient [$head getOrient]
  $stage setLocation $x [expr {$y + ($index + 1) * $step}]
  $stage setPlacementStatus PLACED
}

# The target is the latest mean before any stage is added, so that the
# stages never push the latest section further out.
set heads [concat [list $free_buffer] [lmap gate $gates {$block findInst [$gate getName]_buffer}]]
set stages {}
set target ""
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [section_means $heads]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set added 0
  foreach head $heads {
    set lag [expr {$target - [dict get $means $head]}]
    puts [format "%-48s mean %.1f ps, %.1f ps ahead" [$head getName] [dict get $means $head] $lag]
    set count [expr {round($lag / 19.0)}]
    if {$lag <= 12 || $count < 1} {
      continue
    }
    set step [expr {$head eq $free_buffer ? -$row_height : $row_height}]
    for {set count 0} {$count < round($lag / 19.0)} {incr count} {
      add_stage $head $gate_buffer_master [expr {[dict exists $stages $head] ? [dict get $stages $head] : 0}] $step
      dict incr stages $head
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
dict for {head count} $stages {
  puts "[$head getName]: $count stages"
}
ttr_apply_padding
detailed_placement

# constraints with the tree
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_mode_sdc func
ttr_free_scan_enable
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/skew_before_repair.rpt
report_wns -digits 1 > $report_dir/wns_before_repair.rpt
report_tns -digits 1 >> $report_dir/wns_before_repair.rpt
puts [exec cat $report_dir/wns_before_repair.rpt]

# timing repair
# The SRAMs need about 50 ps of hold on every input, at both corners.
set_dont_use [delay_cells]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
unset_dont_use [delay_cells]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 20
ttr_apply_padding
detailed_placement
optimize_mirroring

# sibling buffers side by side
# The detailed router joins two buffer inputs of one trunk net a few um
# apart directly on M3 or M4 rather than taking each up to M6 and back. In
# run 27 half the trunk segments below M6 were such links, 2 to 4 um long.
# Buffers of one trunk net whose inputs are less than 5 um apart are lined
# up side by side in one row, so that a link between two of them stays at
# their pins. This comes after the timing repair. Before it, the repair's
# legalization left 47 of 205 groups apart, against 3 of 180 right after
# the line-up.
# Lines that come within 5 um of each other form one group and are lined
# up again, three rounds at most.
set sibling_reach [expr {round(5.0 * $dbu)}]
set groups [ttr_sibling_groups $sibling_reach]
for {set round 0} {$round < 3} {incr round} {
  set scattered [lmap group $groups {expr {[ttr_scattered_groups [list $group]] ? $group : [continue]}}]
  if {[llength $scattered] == 0} {
    break
  }
  puts "[ttr_line_up_siblings $scattered] of [llength $scattered] groups of trunk sink buffers lined up"
  set groups [ttr_sibling_groups $sibling_reach]
}
puts "[ttr_scattered_groups $groups] of [llength $groups] groups not side by side after legalization"

check_placement -verbose
global_connect

write_db $build_dir/5_cts.odb

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $report_dir/latency.rpt
report_wns -digits 1 > $report_dir/wns.rpt
report_tns -digits 1 >> $report_dir/wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/wns.rpt
puts [exec cat $report_dir/wns.rpt]
puts [exec cat $report_dir/skew.rpt]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/worst_hold.rpt
tee -file $report_dir/utilization.rpt report_design_area
