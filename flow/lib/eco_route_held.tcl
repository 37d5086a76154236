source flow/lib/common.tcl

# ECO ROUTE WITH HELD WIRES
# For a metal-only ECO: ECO_PLACED_DEF is the edited layout, ECO_NETS a file with one changed net a line, and
# ECO_ROUTED_DEF the scratch session's result, whose changed nets' wiring flow/lib/def_splice.py puts back into
# the edited layout. ECO_TOP_LAYER is the highest routing layer of the level.
#
# SCRATCH SESSION
# The router also moves wires of untouched nets, clock nets included, to make way for new ones. Here every net
# but the changed ones becomes special, its wires special wires, which the router neither routes nor moves. The
# session is read from the DEF, because a database read from the .odb would keep the nets' old wire records.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(ECO_PLACED_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set changed [split [string trim [read $file]] \n]
close $file

# HELD WIRES
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held, [llength $changed] nets to route"

# ROUTE
read_timing_libraries
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M5"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route
detailed_route -output_drc [file rootname $::env(ECO_ROUTED_DEF)]_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -verbose 1 -no_timing
write_def $::env(ECO_ROUTED_DEF)
