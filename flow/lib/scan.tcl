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
# Flops are chained in a U: down the west half of the block in strips, snaking across each strip, and back up the
# east half, so that both ends of the chain lie at the north edge beside the scan pins.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_order {flops strip} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set strip [ord::microns_to_dbu $strip]

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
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

proc stitch_scan_chain {scan_in scan_out {strip 2.7}} {
  set block [ord::get_db_block]
  set chain [scan_order [scan_flops] $strip]

  set previous [[$block findBTerm $scan_in] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in]
    [$block findBTerm $scan_in] connect $previous
  }
  # Flops that are kept from repair are released just long enough to take their scan input.
  foreach flop $chain {
    set kept [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
    $flop setDoNotTouch $kept
  }

  # The RTL ties the scan output low. The port leaves that net, and the tie with any buffers behind it goes.
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  remove_dead_cone $tied
  $port connect $previous
  puts "scan: chain $scan_in -> $scan_out of [llength $chain] flops"
  return [llength $chain]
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
