# Rivanna-TTR hand-off views: abstract, netlists, constraints, parasitics and timing models
set view $::env(VIEW)
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
if {$view ni {abstract netlist sdc spef liberty}} {
  error "VIEW must be abstract, netlist, sdc, spef or liberty, not '$view'"
}
file mkdir $out_dir

# one corner for a timing model
# With both corners loaded, write_timing_model gave the fast model the slow
# clock-to-output, which hides hold misses at the chip level. A liberty run
# therefore drops every read of the other corner while setup.tcl runs.
if {$view eq "liberty"} {
  if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
    error "a liberty run needs CORNER=slow or CORNER=fast"
  }
  rename define_corners define_all_corners
  proc define_corners {args} {
    define_all_corners $::env(CORNER)
  }
  rename read_liberty read_any_liberty
  proc read_liberty {args} {
    if {[lindex $args 0] eq "-corner" && [lindex $args 1] ne $::env(CORNER)} {
      return
    }
    read_any_liberty {*}$args
  }
}
source flow/setup.tcl
if {$view eq "liberty"} {
  rename define_corners {}
  rename define_all_corners define_corners
  rename read_liberty {}
  rename read_any_liberty read_liberty
}
source flow/rules.tcl

read_db $design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Every hand-off database carries the clock tree.
set ::clock_tree_built 1

proc load_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics: $::env(SPEF)"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, no SPEF given"
  }
}

switch $view {
  abstract {
    # reserved tracks for the check
    set dbu [$block getDefUnits]
    set layer_entries {}
    set reserved_count 0
    foreach layer_name {M6 M7} {
      set layer [$tech findLayer $layer_name]
      set tracks [ttr_reserved_tracks $layer_name]
      set reserved($layer_name) $tracks
      incr reserved_count [llength $tracks]
      lappend layer_entries [format {"%s": {"direction": "%s", "width": %d, "spacing": %d, "tracks": [%s]}} \
        $layer_name [$layer getDirection] [$layer getWidth] [$layer getSpacing] [join $tracks ", "]]
    }
    set tracks_file $out_dir/reserved_tracks.json
    set channel [open $tracks_file w]
    puts $channel [format {{"units": %d, "layers": {%s}}} $dbu [join $layer_entries ", "]]
    close $channel

    # The floorplan puts an obstruction on every reserved track to keep the
    # block's routers off it. write_abstract_lef copies block obstructions
    # into OBS, which would close the tracks to the chip, so they are deleted
    # here. The database on disk keeps them.
    set die [$block getDieArea]
    set removed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni {M6 M7}} {
        continue
      }
      if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set spans [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set spans [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
      }
      if {$spans && $centre in $reserved($layer_name)} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    if {$removed != $reserved_count} {
      error "$removed reserved-track obstructions found for $reserved_count reserved tracks"
    }
    puts "$removed reserved-track obstructions left out of the abstract"

    # Shapes are written as drawn. Any bloat closes the gap between wires on
    # the two tracks beside a reserved one, and the default of 10 pitches
    # covers four reserved M6 tracks under every M8 strap.
    set lef $out_dir/ttr.lef
    write_abstract_lef -bloat_factor 0 $lef.partial
    if {[catch {exec python3 scripts/check_abstract.py $lef.partial $tracks_file} result]} {
      puts $result
      error "abstract check failed, $lef.partial kept for inspection"
    }
    puts $result
    file rename -force $lef.partial $lef
  }

  netlist {
    # The functional netlist leaves out the cells without logic, the LVS one
    # keeps every cell with its supply pins.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $out_dir/ttr.v
    write_verilog -include_pwr_gnd $out_dir/ttr_pg.v
    set channel [open $out_dir/ttr.v]
    set text [read $channel]
    close $channel
    set left [regexp -all -line {^\s*(DECAP|FILLER|TAPCELL)\S*\s} $text]
    if {$left > 0} {
      error "$left physical-only cells left in $out_dir/ttr.v"
    }
  }

  sdc {
    # The SDC places port budgets at the mean clock arrival, so the
    # parasitics are loaded before it is read.
    set mode $::env(MODE)
    if {$mode ni {func shift}} {
      error "an sdc run needs MODE=func or MODE=shift"
    }
    load_parasitics
    read_mode_sdc $mode
    write_sdc -no_timestamp $out_dir/ttr_$mode.sdc
  }

  spef {
    # A routed database is required.
    set unrouted 0
    set signal_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      incr signal_nets
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    if {$unrouted > 0} {
      error "$unrouted of $signal_nets signal nets in $design have no routed wire.\
        Extraction needs the routed database (6_final.odb)."
    }

    set rules $::platform_dir/rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/ttr.spef
  }

  liberty {
    # Each model is taken from its mode's constraints without the port
    # drivers and loads, because the chip adds its own. write_timing_model
    # counts the clock port's BUFx4 into every arc (about 25 ps at the slow
    # corner), and a set_load read before estimate_parasitics stays in the
    # wire capacitance of the output nets (12 ps more clock-to-output).
    # The shift model is the one that carries the scan_en arcs.
    set corner $::env(CORNER)
    set mode func
    set name ttr_$corner
    if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
      set mode shift
      set name ttr_shift_$corner
    }
    load_parasitics
    foreach command {set_driving_cell set_load} {
      rename $command sdc_$command
      proc $command {args} {}
    }
    read_mode_sdc $mode
    foreach command {set_driving_cell set_load} {
      rename $command {}
      rename sdc_$command $command
    }
    write_timing_model -library_name $name -cell_name ttr $out_dir/$name.lib
  }
}
