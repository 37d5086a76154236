# LIBRARIES AND LAYOUT
foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(LEAF_TILE_LIB)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(LEAF_TILE_LEF)] {
  read_lef $lef
}
read_def $::env(LEAF_DEF)
read_spef $::env(LEAF_SPEF)

# CLOCK
# Only the clock's own slews are read here, so the clock and the port's driver from the top's SDC are enough.
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports fab_clk]
set_propagated_clock [all_clocks]

proc slew_ps {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew $edge max])}]
    }
  }
  return [format %.2f [expr {$worst * 1e12}]]
}

# VARIANTS
# Each variant replaces the leaf net's parasitics with its own, read over those of the whole layout.
set net [get_nets $::env(LEAF_NET)]
set out [open $::env(LEAF_RESULTS) w]
puts $out [join {variant driver_in_ps driver_out_ps worst_sink_ps worst_pin} \t]
foreach {variant spef} $::env(LEAF_VARIANTS) {
  read_spef $spef
  set driver {}
  set worst 0.0
  set worst_pin {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      continue
    }
    set slew [slew_ps $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  puts $out [join [list $variant [slew_ps $input] [slew_ps $driver] $worst $worst_pin] \t]
}
close $out
