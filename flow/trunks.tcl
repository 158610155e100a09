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
