# PIN PLACEMENT
# Ports are placed in the order given, evenly over a stretch of one edge, on the layer that crosses that edge.
proc port_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $bus} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "no port $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_edge_pins {ports edge layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
