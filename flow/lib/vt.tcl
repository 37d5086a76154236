# VT RECOVERY BY SLACK
# Setup repair leaves SLVT cells on paths that it sped up and that now hold slack, and the power-priced recovery
# gives nothing back while any endpoint misses on the stage's own wires. This pass takes each SLVT cell back to
# its LVT twin, of the same footprint, where the worst setup slack through the cell stays at least min_slack (ps)
# after the swap; else the swap is undone. Cells go from the most slack to the least, and the pass ends at the
# first cell below min_slack. Cells under dont_touch and clock cells stay as they are.

proc lvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# The worst max slack over a cell's output pins, in ps, or an empty string where no path is timed.
proc cell_setup_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [sta::pin_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}

proc recover_slvt {min_slack} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [lvt_twin [$master getName]] eq ""} {
      continue
    }
    if {[regexp {^(clkbuf|clkload|rx_clk_|fab_clk_)} [$inst getName]] || [regexp {^ICG} [$master getName]]} {
      continue
    }
    set slack [cell_setup_slack $inst]
    if {$slack ne "" && $slack >= $min_slack} {
      lappend candidates [list $slack $inst]
    }
  }
  set swapped 0
  set kept 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry before inst
    set master [$inst getMaster]
    $inst swapMaster [lvt_twin [$master getName]]
    set after [cell_setup_slack $inst]
    if {$after eq "" || $after < $min_slack} {
      $inst swapMaster $master
      incr kept
    } else {
      incr swapped
    }
  }
  puts [format "vt recovery: %d SLVT cells back to LVT, %d kept, of %d with at least %.1f ps" \
    $swapped $kept [llength $candidates] $min_slack]
}
