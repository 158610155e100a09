# Macro legality, supply connections and the power grid of a database given as $DESIGN
if {![info exists ::env(DESIGN)] || ![file exists $::env(DESIGN)]} {
  puts "FAIL: give the database as DESIGN=path"
  exit 1
}
read_db $::env(DESIGN)
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, where the design has 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "[llength $macros] macros checked"

# supply pins
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr loose] <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose} {
  fail "$loose supply pins are on no net"
}

# power grid
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid -net $net: $message"
  }
}

# standard cell placement
# Only a legalised database is held to check_placement.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
} elseif {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

if {$failures} {
  puts "FAIL: $failures layout findings in $::env(DESIGN)"
  exit 1
}
puts "PASS: macros legal, supplies connected, grid and placement clean in $::env(DESIGN)"
