# SCAN CHAINS
# Chains 0 to 3 already run from scan_in[g] through the four tiles of group g in the netlist, and go on from the
# east tile's scan output through the group's own flops, with its TARGET register, to scan_out[g]. Chain 4 takes
# the other rx_clk flops and chain 5 the fab_clk ones. Flops are chained by location, as the tile's chain is.
proc scan_chain_members {} {
  set members [dict create 0 {} 1 {} 2 {} 3 {} 4 {} 5 {}]
  foreach flop [scan_flops] {
    set name [plain_name $flop]
    if {[regexp {^u_group_g([0-3])[./]} $name -> group] || [regexp {^u_cfg_decoder[./]target([0-3])\[} $name -> group]} {
      dict lappend members $group $flop
    } elseif {[regexp {^u_passthrough[./]} $name]} {
      dict lappend members 5 $flop
    } else {
      dict lappend members 4 $flop
    }
  }
  return $members
}

proc sort_by_location {flops axis order} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set keyed [lmap flop $flops {list [lindex [$flop getLocation] $index] $flop}]
  return [lmap entry [lsort -integer -$order -index 0 $keyed] {lindex $entry 1}]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc tile_scan_output {tile} {
  set pin [[[ord::get_db_block] findInst $tile] findITerm scan_out]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${tile}_scan_out"]
    $pin connect $net
  }
  return $net
}

# The RTL ties every scan output low. Each port leaves the tie net for the last flop of its chain, and the tie
# goes once no port is left on it.
proc stitch_chain {chain start flops} {
  set block [ord::get_db_block]
  set previous $start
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

proc stitch_top_chains {} {
  set members [scan_chain_members]

  # Group chains run west along their channel from the east tile.
  foreach group {0 1 2 3} {
    set flops [sort_by_location [dict get $members $group] x decreasing]
    stitch_chain $group [tile_scan_output u_tile_g${group}_w3] $flops
  }

  # Chain 4 runs east along the north band, down the east edge and west along the south band.
  set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
  set north {}
  set south {}
  foreach flop [dict get $members 4] {
    if {[lindex [$flop getLocation] 1] > $middle} {
      lappend north $flop
    } else {
      lappend south $flop
    }
  }
  set flops [concat [sort_by_location $north x increasing] [sort_by_location $south x decreasing]]
  stitch_chain 4 [port_net {scan_in[4]}] $flops

  # Chain 5 runs down the west band and up the east band.
  set west {}
  set east {}
  foreach flop [dict get $members 5] {
    if {[regexp {west_stage} [plain_name $flop]]} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set flops [concat [sort_by_location $west y decreasing] [sort_by_location $east y increasing]]
  stitch_chain 5 [port_net {scan_in[5]}] $flops
}

# CHAIN TRACE
# Each chain is walked back from its scan output, through buffers, flops and tiles, to its scan input. Every
# scan flop must be met exactly once, and chains 0 to 3 must pass through their group's four tiles.
proc check_top_chains {} {
  set block [ord::get_db_block]
  set seen [dict create]
  foreach chain {0 1 2 3 4 5} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set tiles {}
    while 1 {
      if {$net eq "NULL"} {
        error "scan: chain $chain is open after $flops flops"
      }
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {[lsearch -exact $ports "scan_in\[$chain\]"] >= 0} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "scan: chain $chain stops at net [$net getName] ([join $ports { }])"
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend tiles [$inst getName]
        set net [[$inst findITerm scan_in] getNet]
      } elseif {[$master findMTerm SI] ne "NULL"} {
        if {[dict exists $seen $inst]} {
          error "scan: [$inst getName] is met twice"
        }
        dict set seen $inst $chain
        incr flops
        set net [[$inst findITerm SI] getNet]
      } else {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
          }
        }
        if {[llength $inputs] != 1} {
          error "scan: chain $chain passes [$inst getName] ([$master getName])"
        }
        set net [lindex $inputs 0]
      }
    }
    set expected [expr {$chain < 4 ? [lmap wire {3 2 1 0} {string cat u_tile_g $chain _w $wire}] : {}}]
    if {$tiles ne $expected} {
      error "scan: chain $chain passes tiles {$tiles}, expected {$expected}"
    }
    puts "scan: chain $chain traced, [llength $tiles] tiles and $flops top flops"
  }
  set total [llength [scan_flops]]
  if {[dict size $seen] != $total} {
    error "scan: [expr {$total - [dict size $seen]}] of $total scan flops are on no chain"
  }
}
