# Worst setup and hold paths from scan_en in shift mode, on the final layout
source flow/setup.tcl
read_db $::env(DESIGN)
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_mode_sdc shift

# The SDC sets the port loads, which are timed right only once the SPEF is
# read again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set missing 0
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL no $delay path from scan_en at the $corner corner"
      incr missing
      continue
    }
    set path [lindex $paths 0]
    puts [format "scan_en %s %s: slack %.1f ps at %s" $delay $corner \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    report_checks -from [get_ports scan_en] -path_delay $delay -corner $corner -digits 1 \
      -fields {fanout cap slew}
  }
}
if {$missing} {
  exit 1
}
