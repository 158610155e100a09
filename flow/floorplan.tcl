# Rivanna-TTR floorplan
source flow/setup.tcl
source flow/rules.tcl
source flow/scan.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/floorplan
file mkdir $report_dir

read_verilog $build_dir/1_synth.v
link_design ttr
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# scan flops
set swapped [ttr_swap_scan_flops]
puts "swapped $swapped flops to SDFHx1"

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target_utilization 0.46
set aspect 1.4
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# Width steps of 0.432 um hold whole sites and whole M2 to M5 pitches, and
# height steps of 0.27 um whole rows.
set core_width [expr {0.432 * round(sqrt($core_area * $aspect) / 0.432)}]
set core_height [expr {0.27 * round($core_area / $core_width / 0.27)}]

# 8.64 um is the least common multiple of the row height and every track
# pitch from M2 to M8, so the core edge keeps each grid's phase.
set margin 8.64
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_top [$core yMax]

# macros
# Region edges are fractions of the 267 um wide core of the first estimate.
# In every pair the west macro is mirrored so that both face the channel
# between them, and the north row is also flipped in y so that clock and
# control pins face the middle of the core.
set scale [expr {$core_width / 267.0}]
set site [expr {round(0.054 * $dbu)}]

proc region_x {edge_um} {
  return [expr {$::core_x + round($edge_um * $::scale * $::dbu)}]
}

proc snap_up {x} {
  set offset [expr {$x - $::core_x}]
  return [expr {$::core_x + $::site * (($offset + $::site - 1) / $::site)}]
}

proc snap_down {x} {
  set offset [expr {$x - $::core_x}]
  return [expr {$::core_x + $::site * ($offset / $::site)}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Places a macro with its west or east edge on x and against the north or
# south core edge. The y origin keeps the M4 pins on M4 tracks (0.012 um
# plus multiples of 0.048 um), which differs between the two y flips.
proc place_against_edge {inst x_edge x_side row facing} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$x_side eq "west"} {
    set x [snap_up $x_edge]
  } else {
    set x [snap_down [expr {$x_edge - $width}]]
  }
  if {$row eq "south"} {
    set y $::core_y
    set orient [expr {$facing eq "east" ? "MY" : "R0"}]
  } else {
    set y [expr {(($::core_top - $height - 24) / 48) * 48 + 24}]
    set orient [expr {$facing eq "east" ? "R180" : "MX"}]
  }
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set halo [expr {round(2.0 * $::dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set class_west [region_x 125]
set class_east [region_x 152]
foreach {index row} {0 north 2 south} {
  set west [find_macro "u_class_lookup.*u_class_sram$index\[./\]"]
  set east [find_macro "u_class_lookup.*u_class_sram[expr {$index + 1}]\[./\]"]
  place_against_edge $west $class_west west $row east
  place_against_edge $east $class_east east $row west
}

set tunnel_west [region_x 152]
set tunnel_east [region_x 252]
set tunnel_middle [expr {($tunnel_west + $tunnel_east) / 2}]
foreach {way row} {0 north 1 south} {
  set bank0_low [find_macro "u_tunnel_table.*u_way${way}_bank0_low\[./\]"]
  set bank1_low [find_macro "u_tunnel_table.*u_way${way}_bank1_low\[./\]"]
  set bank0_high [find_macro "u_tunnel_table.*u_way${way}_bank0_high\[./\]"]
  set bank1_high [find_macro "u_tunnel_table.*u_way${way}_bank1_high\[./\]"]
  place_against_edge $bank0_low $tunnel_west west $row east
  place_against_edge $bank1_low $tunnel_middle east $row west
  place_against_edge $bank0_high $tunnel_middle west $row east
  place_against_edge $bank1_high $tunnel_east east $row west
}

# reserved tracks
puts "reserved [ttr_block_reserved_tracks] M6 and M7 tracks"

# taps
set tap_script [open $platform_dir/openRoad/tapcell.tcl]
regexp -- {-distance\s+([0-9.]+)} [read $tap_script] -> tap_distance
close $tap_script
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Report row pieces too narrow for a tap between their end caps. None is
# expected while the macros sit flush against the core edges.
set tap_width [[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 4 * $tap_width} {
    puts "short row [$row getName] ([expr {double([$box dx]) / $dbu}] um)"
  }
}

# pins
# Pins sit on M4 at the west and east edges and on M5 at the north and
# south edges, where no track is reserved. Each group is spread evenly
# between two points of its edge, snapped to the layer's tracks.
proc spread_pins {names side layer_name low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set die [$::block getDieArea]
  set depth 0.5
  set width [expr {double([$layer getWidth]) / $::dbu}]
  if {$side eq "west" || $side eq "east"} {
    set tracks [$grid getGridY]
    set size [list $depth $width]
  } else {
    set tracks [$grid getGridX]
    set size [list $width $depth]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set count [llength $names]
  set index 0
  foreach name $names {
    set target [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
    set position [expr {$origin + $pitch * round(($target - $origin) / $pitch)}]
    set position [expr {double($position) / $::dbu}]
    switch $side {
      west {
        set location [list [expr {$depth / 2}] $position]
      }
      east {
        set location [list [expr {double([$die xMax]) / $::dbu - $depth / 2}] $position]
      }
      south {
        set location [list $position [expr {$depth / 2}]]
      }
      north {
        set location [list $position [expr {double([$die yMax]) / $::dbu - $depth / 2}]]
      }
    }
    place_pin -pin_name $name -layer $layer_name -pin_size $size -location $location
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set stream_pins [concat [bus s_tdata 256] {s_tvalid s_tready s_tlast} [bus s_tuser 64] \
  [lrange [bus s_tdata 512] 256 end]]
spread_pins $stream_pins west M4 $core_y $core_top

set descriptor_pins [concat [bus desc_data 64] {desc_valid desc_ready} \
  [lrange [bus desc_data 128] 64 end]]
spread_pins $descriptor_pins east M4 $core_y $core_top

set ahb_pins [concat {ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp} \
  [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_haddr 12] [bus ahb_hwdata 32] [bus ahb_hrdata 32]]
spread_pins $ahb_pins north M5 [region_x 70] [region_x 123]

set middle [expr {($core_x + [$core xMax]) / 2}]
set clock_pitch [expr {round(1.152 * $dbu)}]
spread_pins {fabric_rst_n fabric_clk core_clk core_rst_n} north M5 \
  [expr {$middle - 2 * $clock_pitch}] [expr {$middle + 2 * $clock_pitch}]

# Each scan pair sits under the band of its chain, chains numbered from west.
set chain_width [expr {($core_width * $dbu) / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set low [expr {$core_x + $chain * $chain_width}]
  set high [expr {$low + $chain_width}]
  spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 $low $high
}
spread_pins {test_mode scan_en} south M5 [expr {$middle - $clock_pitch}] [expr {$middle + $clock_pitch}]

# report
set report [open $report_dir/floorplan.rpt w]
puts $report [format "cell area            %10.1f um2" $cell_area]
puts $report [format "macro area           %10.1f um2" $macro_area]
puts $report [format "core                 %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                  %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization          %10.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect               %10.3f" [expr {$core_width / $core_height}]]
puts $report [format "scan flops swapped   %10d" $swapped]
puts $report ""
puts $report [format "%-60s %-7s %10s %10s" macro orient x y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-60s %-7s %10.3f %10.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin] - $core_x) / $dbu}] [expr {double([$box yMin] - $core_y) / $dbu}]]
  }
}
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_db $build_dir/2_floorplan.odb
