# ELECTRICAL MISSES ON A ROUTED LAYOUT
# The router's design repair, run on the whole routed top for one slew miss, also rebuffered every long wire and
# block input that met its limits: in the first top with the LMS gate it put 2,681 buffers on 2,362 nets for a
# single miss and took setup to -151 ps. Here only the nets of the pins that miss a slew or capacitance limit are
# repaired: every other net is held with dont_touch while the repair runs. A pin that the report names but the
# timer cannot find stops the stage, so that no miss is passed over.
proc eco_repair_electrical_misses {stage} {
  set file [result_path ${stage}_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set missed {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "eco: $name misses an electrical limit and is neither a pin nor a port"
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set missed [get_full_name $net] 1
      }
    }
  }
  if {![dict size $missed]} {
    puts "eco: no slew or capacitance miss"
    return 0
  }
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $missed [get_full_name $net]]} {
      lappend held $net
    }
  }
  puts "eco: [dict size $missed] nets miss a slew or capacitance limit: [join [dict keys $missed] {, }]"
  set_dont_touch $held
  repair_design
  unset_dont_touch $held
  return [dict size $missed]
}
