# Rivanna-TTR power grid
source flow/setup.tcl
source flow/rules.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttr"}]
set report_dir $build_dir/reports/pdn
file mkdir $report_dir

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# M8 and M9 have no resistance in the platform, so drop analysis would stop.
# These are the extraction rules' values, and the database keeps them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Stripe offsets are the centres of the first VDD stripe, counted from the
# core corner. That corner lies on every track grid, and pitches are
# multiples of the 0.32 um period of the reserved tracks, so a wire that
# starts on an ordinary M6 or M7 track stays on one. In core coordinates the
# reserved tracks sit at 0.272 um plus multiples of 0.32 um.
define_pdn_grid -name core -voltage_domains CORE -pins M8 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.664 -pitch 5.76 -offset 2.7 \
  -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 14.4 -pitch 32.0 -offset 8.8 \
  -starts_with POWER

# M6 and M7 carry single-track wires only. pdngen keeps them off the tracks
# next to a reserved one, so each period of five tracks holds one wire, on
# its third track. That gives five M6 wires under each M8 strap and one M7
# wire over each M5 strap, and keeps V6 cuts 0.32 um apart.
foreach offset {8.144 8.464 8.784 9.104 9.424} {
  add_pdn_stripe -grid core -layer M6 -width 0.032 -spacing 15.968 -pitch 32.0 -offset $offset \
    -starts_with POWER
}
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 2.848 -pitch 5.76 -offset 2.704 \
  -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}

# macros
# The M5 straps cross the macros' M4 supply stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M5 to M6 cuts
# The kit has no via rule for a wide M5 strap under a 0.032 um M6 wire, and
# pdngen refuses VIA56 there because it looks for M5 enclosure inside the
# crossing only. We drop two VIA56 cuts, 0.096 um apart, at each crossing,
# which leaves 0.048 um of M5 beside each cut.
set via [[[ord::get_db] getTech] findVia VIA56]
set cut_offset 48
set report [open $report_dir/grid.rpt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set wires {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      switch [[$sbox getTechLayer] getName] {
        M5 {
          lappend straps $sbox
        }
        M6 {
          lappend wires $sbox
        }
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  set cuts 0
  foreach strap $straps {
    set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
    foreach wire $wires {
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$x - $cut_offset < [$wire xMin] || $x + $cut_offset > [$wire xMax]
          || $y < [$strap yMin] || $y > [$strap yMax]} {
        continue
      }
      foreach dx [list -$cut_offset $cut_offset] {
        odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
        incr cuts
      }
    }
  }
  puts $report "$net_name: [llength $straps] M5 straps, [llength $wires] M6 wires, $cuts V5 cuts"
}
close $report
puts [exec cat $report_dir/grid.rpt]

# checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
