# Scan flop swap and chain stitching by location

set ::ttr_core_chains 15
set ::ttr_fabric_chain 15

# DFFHQN to SDFH swap
# SDFHx1 has two pins more than DFFHQNx1, so swapMaster refuses it. Each flop
# is rebuilt under its own name instead. SI loops back to the flop's own QN
# until the chains are stitched, which keeps it driven without pulling the
# placement anywhere.
proc ttr_swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set name [$inst getName]
    foreach pin {CLK D QN} {
      set net($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$net(QN) eq "NULL"} {
      set net(QN) [odb::dbNet_create $block "scan_loop_$count"]
    }
    foreach pin {CLK D QN} {
      if {$net($pin) ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net($pin)
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $net(QN)
    incr count
  }
  return $count
}

# clock domain of a pin
# Walks from a clock pin back to its port through clock gates (their CLK
# pin) and single-input cells. Returns the port name, or "" if the walk
# meets anything else.
proc ttr_clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc ttr_is_sync_first_stage {inst} {
  return [regexp {(^|\.)meta_q(\\?\[[0-9]+\\?\])?$} [$inst getName]]
}

proc ttr_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# snake order
# Rows from south to north, west to east in even rows and back in odd ones.
proc ttr_snake {flops} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend keyed [list $inst [$box yMin] [$box xMin]]
  }
  set ordered {}
  set row_index 0
  set row {}
  set row_y ""
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    if {$row_y ne "" && [lindex $entry 1] != $row_y} {
      set sorted [lsort -integer -index 2 $row]
      if {$row_index % 2} {
        set sorted [lreverse $sorted]
      }
      lappend ordered {*}[lmap item $sorted {lindex $item 0}]
      set row {}
      incr row_index
    }
    set row_y [lindex $entry 1]
    lappend row $entry
  }
  set sorted [lsort -integer -index 2 $row]
  if {$row_index % 2} {
    set sorted [lreverse $sorted]
  }
  lappend ordered {*}[lmap item $sorted {lindex $item 0}]
  return $ordered
}

# Moves a synchronizer's first stage off either end of a chain.
proc ttr_clear_chain_ends {chain} {
  set last [expr {[llength $chain] - 1}]
  foreach end [list 0 $last] step {1 -1} {
    if {![ttr_is_sync_first_stage [lindex $chain $end]]} {
      continue
    }
    for {set k [expr {$end + $step}]} {$k >= 0 && $k <= $last} {incr k $step} {
      if {![ttr_is_sync_first_stage [lindex $chain $k]]} {
        set held [lindex $chain $k]
        lset chain $k [lindex $chain $end]
        lset chain $end $held
        break
      }
    }
  }
  return $chain
}

proc ttr_connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc ttr_qn_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_qn_[$inst getName]"]
    $qn connect $net
  }
  return $net
}

# Hangs scan_out on the chain's last QN and removes the constant that held
# the port before, with its buffer if nothing else uses it.
proc ttr_connect_scan_out {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  if {$old_net eq $net} {
    return
  }
  $bterm connect $net
  if {$old_net eq "NULL" || [llength [$old_net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old_net
}

# scan enable tree
# The func SDC holds scan_en at 0, and repair_design then leaves its 15,000
# loads on one net even with the case analysis lifted. Each chain therefore
# gets its own buffer at its centre, and each run of 48 flops along the chain
# a leaf buffer at the run's centre. The legalizer moves them onto rows.
proc ttr_place_at_centre {inst members} {
  set x 0
  set y 0
  foreach member $members {
    set box [$member getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set count [llength $members]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

proc ttr_scan_enable_tree {index chain} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]
  set run_length 48

  set trunk [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_en_buffer_$index"]
  set trunk_net [odb::dbNet_create $block "scan_en_chain_$index"]
  [$trunk findITerm A] connect $root
  [$trunk findITerm Y] connect $trunk_net
  ttr_place_at_centre $trunk $chain

  for {set first 0} {$first < [llength $chain]} {incr first $run_length} {
    set run [lrange $chain $first [expr {$first + $run_length - 1}]]
    set name "scan_en_leaf_${index}_[expr {$first / $run_length}]"
    set leaf [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
    set leaf_net [odb::dbNet_create $block $name]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    ttr_place_at_centre $leaf $run
    foreach inst $run {
      ttr_connect_input [$inst findITerm SE] $leaf_net
    }
  }
}

# chains
# The core flops are split by x into bands of equal count, one chain a band
# from west to east, and each band is walked as a snake.
proc ttr_stitch_scan {report_file} {
  set block [ord::get_db_block]

  set core {}
  set fabric {}
  foreach inst [ttr_scan_flops] {
    set port [ttr_clock_port [$inst findITerm CLK]]
    switch -- $port {
      core_clk {
        lappend core $inst
      }
      fabric_clk {
        lappend fabric $inst
      }
      default {
        error "scan flop [$inst getName] has no clock port"
      }
    }
  }

  set keyed {}
  foreach inst $core {
    lappend keyed [list $inst [[$inst getBBox] xMin]]
  }
  set by_x [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
  set total [llength $by_x]
  set chains {}
  for {set band 0} {$band < $::ttr_core_chains} {incr band} {
    set first [expr {$band * $total / $::ttr_core_chains}]
    set last [expr {($band + 1) * $total / $::ttr_core_chains - 1}]
    lappend chains [list core_clk [ttr_snake [lrange $by_x $first $last]]]
  }
  lappend chains [list fabric_clk [ttr_snake $fabric]]

  set report [open $report_file w]
  puts $report [format "%-6s %-11s %7s  %-44s %s" chain domain length first last]
  set index 0
  foreach entry $chains {
    lassign $entry domain chain
    if {[llength $chain] == 0} {
      close $report
      error "scan chain $index is empty"
    }
    set chain [ttr_clear_chain_ends $chain]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      ttr_connect_input [$inst findITerm SI] $previous
      set previous [ttr_qn_net $inst]
    }
    ttr_scan_enable_tree $index $chain
    ttr_connect_scan_out $index $previous
    puts $report [format "%-6d %-11s %7d  %-44s %s" $index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  close $report
  return [llength $chains]
}
