# SCAN FLOP SWAP
# The library's DFFHQN flops have a scan twin (SDFH) of the same drive with the extra SE and SI pins, so the swap
# rebuilds each instance under its own name. SDFH has only QN, as DFFHQN has, so no logic changes polarity.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan enable net $scan_enable not found"
  }

  set plain {}
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[$master findMTerm SI] eq "NULL" && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
      }
      continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }

  if {[llength $plain]} {
    error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# SCAN STITCHING
# A chain runs in a U over its own strip of the block: down the west half in rows of flops, snaking across each
# row, and back up the east half, so that both ends lie at the north edge.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_centre_x {flop} {
  set box [$flop getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc scan_order {flops strip} {
  set core [[ord::get_db_block] getCoreArea]
  set xs [lmap flop $flops {flop_centre_x $flop}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set strip [ord::microns_to_dbu $strip]

  set keyed {}
  foreach flop $flops x $xs {
    set y [lindex [$flop getLocation] 1]
    set row [expr {([$core yMax] - $y) / $strip}]
    if {$x < $middle} {
      set rank $row
      set forward [expr {$row % 2 == 0}]
    } else {
      set rank [expr {2000000 - $row}]
      set forward [expr {$row % 2 == 1}]
    }
    set along [expr {$forward ? $x : -$x}]
    lappend keyed [list $rank $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The flops are dealt west to east into equal strips, one a chain, so the chains differ by one flop at most.
proc scan_strips {flops count} {
  set keyed [lmap flop $flops {list [flop_centre_x $flop] [$flop getName] $flop}]
  set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
  set strips {}
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend strips [lrange $sorted $first $last]
  }
  return $strips
}

proc stitch_scan_chains {scan_in scan_out count {strip 2.7}} {
  set block [ord::get_db_block]
  set lengths {}
  set chain 0
  foreach flops [scan_strips [scan_flops] $count] {
    set input [$block findBTerm "$scan_in\[$chain\]"]
    set output [$block findBTerm "$scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "scan: ports $scan_in\[$chain\] and $scan_out\[$chain\] not found"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
      $input connect $previous
    }

    # Flops that are kept from repair are released just long enough to take their scan input.
    foreach flop [scan_order $flops $strip] {
      set kept [$flop isDoNotTouch]
      $flop setDoNotTouch 0
      [$flop findITerm SI] connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $qn connect $previous
      }
      $flop setDoNotTouch $kept
    }

    # The RTL ties the scan output low. The port leaves that net, and the tie with any buffers behind it goes.
    set tied [$output getNet]
    if {$tied ne "NULL"} {
      $output disconnect
      remove_dead_cone $tied
    }
    $output connect $previous
    puts "scan: chain $chain, $scan_in\[$chain\] to $scan_out\[$chain\], [llength $flops] flops"
    lappend lengths [llength $flops]
    incr chain
  }
  return $lengths
}

proc remove_dead_cone {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
