# Clock trunk layers, pin-dense padding and reserved M6/M7 tracks

# clock trunks
# The global router gives the -clock range only to clock nets that drive no
# register, so the leaves of the tree keep the signal range.
proc ttr_clock_trunk_layers {} {
  set_routing_layers -signal M2-M7 -clock M6-M7
}

# pin-dense masters
proc ttr_pin_dense_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set name [$master getName]
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          incr inputs
        }
      }
      if {[string match SDFH* $name] || [string match FA* $name]
          || [regexp -nocase {MUX4} $name] || $inputs >= 5} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

proc ttr_apply_padding {} {
  set_placement_padding -masters [ttr_pin_dense_masters] -left 1 -right 1
}

# reserved tracks
# Every fifth routing track of M6 and M7, counted from the first track of the
# layer's grid, holds no shape at all.
proc ttr_reserved_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set reserved {}
  for {set i 4} {$i < [llength $tracks]} {incr i 5} {
    lappend reserved [lindex $tracks $i]
  }
  return $reserved
}

proc ttr_block_reserved_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set count 0
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    foreach track [ttr_reserved_tracks $layer_name] {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] \
          [$die xMax] [expr {$track + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] \
          [expr {$track + $half}] [$die yMax]
      }
      incr count
    }
  }
  return $count
}
