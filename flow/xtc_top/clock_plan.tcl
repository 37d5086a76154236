# CHANNEL GRID
# The planned clock buffers stand where a column channel crosses a row channel, in a column channel, or in a band
# on those lines, so their places follow the tiles as the floorplan put them.
proc tile_box {group wire} {
  return [[[ord::get_db_block] findInst u_tile_g${group}_w${wire}] getBBox]
}

proc between_columns {wire} {
  set west [tile_box 0 $wire]
  set east [tile_box 0 [expr {$wire + 1}]]
  return [ord::dbu_to_microns [expr {([$west xMax] + [$east xMin]) / 2}]]
}

proc between_rows {group} {
  set south [tile_box $group 0]
  set north [tile_box [expr {$group + 1}] 0]
  return [ord::dbu_to_microns [expr {([$south yMax] + [$north yMin]) / 2}]]
}

proc tile_clock_pin {group wire} {
  return [[[ord::get_db_block] findInst u_tile_g${group}_w${wire}] findITerm rx_clk]
}

# Centre of the clock pins of the tiles in rows and columns from the given ones, in microns.
proc pin_centre {groups wires} {
  set xs {}
  set ys {}
  foreach group $groups {
    foreach wire $wires {
      lassign [[tile_clock_pin $group $wire] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
    [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
}

# PLANNED BUFFERS
# Each buffer drives a new clock net of the given name and is placed with its centre at x, y, to be legalized.
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_plan_cell]
  set inst [odb::dbInst_create $block $master ${name}_buf]
  set left [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set bottom [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_plan_buffers $inst
  return $output
}

# Each load goes to the tap of its side of split_x and, where split_y is given, of split_y: taps are listed
# south-west, south-east, north-west, north-east, or west and east.
proc split_loads {loads split_x split_y taps} {
  set counts [dict create]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set east [expr {$x >= [ord::microns_to_dbu $split_x]}]
    set north [expr {$split_y ne "" && $y >= [ord::microns_to_dbu $split_y]}]
    set tap [lindex $taps [expr {2 * $north + $east}]]
    $iterm disconnect
    $iterm connect $tap
    dict incr counts [$tap getName]
  }
  dict for {net count} $counts {
    puts "clock plan: $count loads on $net"
  }
}

proc legalize_clock_plan {} {
  global_connect
  adopt_band_cells
  detailed_placement
  foreach inst $::clock_plan_buffers {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
