# SCAN CHAINS
# Chain 16g + 4w + k is chain k of tile w of group g, whole, between its own pair of ports, so that one set of
# tile patterns loads all 16 tiles. Chains 64 and 65 hold the top's own rx_clk flops and chain 66 its fab_clk
# flops. Each chain holds the flops of one clock.
proc tile_chain {chain} {
  set group [expr {$chain / 16}]
  set wire [expr {($chain / 4) % 4}]
  return [list u_tile_g${group}_w${wire} [expr {$chain % 4}]]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# The clock port that a flop's clock comes from, through buffers, inverters and clock gates.
proc flop_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: the clock of [$flop getName] comes from no clock port"
}

proc scan_chain_members {} {
  set members [dict create rx_clk {} fab_clk {}]
  foreach flop [scan_flops] {
    dict lappend members [flop_clock $flop] $flop
  }
  if {[dict size $members] != 2} {
    error "scan: the top's flops take clocks [dict keys $members]"
  }
  return $members
}

# TILE CHAINS
# Each tile chain's two nets run straight north over the tile's column to the north edge, with a repeater where
# they cross each channel and one in the north band, since over the tiles only M6 and M7 are open and no cell can
# stand. The RTL ties the scan outputs low, so each output port leaves its tie for the tile's pin.
#
# The repeaters are kept from repair, and in functional mode a scan output must reach its port, and a scan input
# its tile, with 400 ps of the period left outside, so they are the largest buffers. With BUFx4 each 130 um stage
# took 87 ps at SS, and scan_out[3] missed by 32 ps and scan_in[14] by 10 ps.
set scan_repeaters {}

proc scan_repeater {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  lappend ::scan_repeaters [list $inst $x $y]
  return $output
}

# REPEATER PLACES
# Left to the placer, the repeaters drifted into the column channels, up to 170 um off their pin's column, and
# repair took out some and left the nets to its own buffers. They are legalized where they were put, then fixed
# and kept from repair.
proc fix_scan_repeaters {} {
  global_connect
  adopt_band_cells
  detailed_placement
  set worst 0.0
  foreach entry $::scan_repeaters {
    lassign $entry inst x y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    set centre_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set offset [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_name [$inst getName]
    }
  }
  puts [format "scan: %d repeaters fixed, the farthest %s at %.1f um from its place" \
    [llength $::scan_repeaters] $worst_name $worst]
}

proc repeater_rows {group} {
  set ys {}
  for {set row $group} {$row < 3} {incr row} {
    lappend ys [between_rows $row]
  }
  set core [[ord::get_db_block] getCoreArea]
  lappend ys [expr {([ord::dbu_to_microns [[tile_box 3 0] yMax]] + [ord::dbu_to_microns [$core yMax]]) / 2}]
  return $ys
}

proc stitch_tile_chains {} {
  set block [ord::get_db_block]
  set repeaters 0
  for {set chain 0} {$chain < 64} {incr chain} {
    lassign [tile_chain $chain] tile_name index
    set tile [$block findInst $tile_name]
    set input_pin [$tile findITerm "scan_in\[$index\]"]
    set output_pin [$tile findITerm "scan_out\[$index\]"]
    set ys [repeater_rows [expr {$chain / 16}]]

    # Scan input, from the north edge down to the tile
    lassign [$input_pin getAvgXY] found x
    set x [ord::dbu_to_microns $x]
    set net [$input_pin getNet]
    $input_pin disconnect
    set step 0
    foreach y [lreverse $ys] {
      set net [scan_repeater scan_in_${chain}_repeater_$step BUFx12f_ASAP7_75t_L $x $y $net]
      incr step
      incr repeaters
    }
    $input_pin connect $net

    # Scan output, from the tile up to the north edge
    lassign [$output_pin getAvgXY] found x
    set x [ord::dbu_to_microns $x]
    set net [$output_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${tile_name}_scan_out_$index"]
      $output_pin connect $net
    }
    set step 0
    foreach y $ys {
      set net [scan_repeater scan_out_${chain}_repeater_$step BUFx12f_ASAP7_75t_L $x $y $net]
      incr step
      incr repeaters
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    remove_dead_cone $tied
    $port connect $net
  }
  puts "scan: 64 tile chains joined to their ports with $repeaters repeaters"
}

# The RTL ties every scan output low. Each port leaves the tie net for the last flop of its chain, and the tie
# goes once no port is left on it.
proc stitch_chain {chain flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  remove_dead_cone $tied
  $port connect $previous
  puts "scan: chain $chain of [llength $flops] top flops to scan_out\[$chain\]"
}

# TOP CHAINS
# The rx_clk flops are dealt west to east into two equal strips, chains 64 and 65, each stitched in a U. Chain 66
# runs down the west pass-through band and up the east one.
proc stitch_top_chains {} {
  stitch_tile_chains
  set members [scan_chain_members]

  foreach flops [scan_strips [dict get $members rx_clk] 2] chain {64 65} {
    stitch_chain $chain [scan_order $flops 2.7]
  }

  set middle [expr {[[[ord::get_db_block] getDieArea] xMax] / 2}]
  set west {}
  set east {}
  foreach flop [dict get $members fab_clk] {
    if {[lindex [$flop getLocation] 0] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  stitch_chain 66 [concat [sort_by_location $west y decreasing] [sort_by_location $east y increasing]]
}

proc sort_by_location {flops axis order} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set keyed [lmap flop $flops {list [lindex [$flop getLocation] $index] $flop}]
  return [lmap entry [lsort -integer -$order -index 0 $keyed] {lindex $entry 1}]
}

# CHAIN TRACE
# Each chain is walked back from its scan output, through buffers, flops and tiles, to its scan input. Every
# scan flop must be met exactly once, each tile chain must pass its own tile's pins and nothing else, and the top's
# chains no tile.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc check_top_chains {} {
  set block [ord::get_db_block]
  set seen [dict create]
  set lengths {}
  for {set chain 0} {$chain < 67} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set clocks {}
    set tiles {}
    while 1 {
      if {$net eq "NULL"} {
        error "scan: chain $chain is open after $flops flops"
      }
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {[lsearch -exact $ports "scan_in\[$chain\]"] >= 0} {
        break
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        error "scan: chain $chain stops at net [$net getName] ([join $ports { }])"
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set pin [[$driver getMTerm] getName]
        if {![regexp {^scan_out\[(\d)\]$} $pin -> index]} {
          error "scan: chain $chain leaves [$inst getName] by $pin"
        }
        lappend tiles [list [$inst getName] $index]
        set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      } elseif {[$master findMTerm SI] ne "NULL"} {
        if {[dict exists $seen $inst]} {
          error "scan: [$inst getName] is met twice"
        }
        dict set seen $inst $chain
        lappend clocks [flop_clock $inst]
        incr flops
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set net [[$inst findITerm A] getNet]
      } else {
        error "scan: chain $chain passes [$inst getName] ([$master getName])"
      }
    }
    if {$chain < 64} {
      if {$tiles ne [list [tile_chain $chain]] || $flops} {
        error "scan: chain $chain passes tiles {$tiles} and $flops top flops, expected {[tile_chain $chain]} alone"
      }
    } else {
      set clocks [lsort -unique $clocks]
      if {[llength $tiles] || [llength $clocks] != 1 || $flops > 1000} {
        error "scan: chain $chain passes tiles {$tiles}, $flops flops of clocks {$clocks}"
      }
      puts "scan: chain $chain traced, $flops flops of $clocks"
    }
  }
  set total [llength [scan_flops]]
  if {[dict size $seen] != $total} {
    error "scan: [expr {$total - [dict size $seen]}] of $total scan flops are on no chain"
  }
  puts "scan: 64 tile chains and 3 top chains traced"
}
