source flow/lib/common.tcl
source flow/lib/eco.tcl
source flow/xtc_top/corners.tcl

# TOUCHED PATHS
# Worst setup slack at SS and hold slack at FF through each net that the fix changed, on the open extraction, for
# the database named by PATHS_DB. Nets that it lacks (the new ones, in the base) get a dash. The top reads the
# tile's views as corners of its own.
if {[info exists ::env(TILE_SLOW_LIB)]} {
  read_top_corners
} else {
  read_corner_libraries
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(PATHS_SPEF)

proc worst {net type corner} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet $net]
  }
  if {$driver eq ""} {
    return -
  }
  set paths [find_timing_paths -through $driver -path_delay $type -corner $corner]
  if {$paths eq ""} {
    return unconstrained
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set file [open $::env(PATHS_NETS)]
set nets [split [string trim [read $file]] \n]
close $file

set out [open $::env(PATHS_OUT) w]
puts $out "net\tsetup_ss_ps\thold_ff_ps"
foreach net $nets {
  if {[get_nets -quiet $net] eq ""} {
    puts $out "$net\t-\t-"
    continue
  }
  puts $out "$net\t[worst $net max slow]\t[worst $net min fast]"
}
close $out
