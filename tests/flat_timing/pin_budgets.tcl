# TILE PIN BUDGETS
# Sourced by flat_timing.tcl in a func session at SS when FLAT_PIN_BUDGETS names a file. For every pin of every
# tile it writes what the path outside the tile takes, in the terms of the tile's SDC, whose port delays count
# from the mean clock arrival at the tile's own registers:
#   input:  arrival at the tile's first cell pin inside, less that mean;
#   output: period + mean - setup uncertainty - required time at the tile's driving cell pin.
# A pin whose worst path met the clock is given as it stands; a failing one takes the whole shortfall outside, so
# the figure is what the tile would have to allow for the flat path to meet as timed. Each pin group then takes
# the worst of its pins over the 16 tiles.

proc tile_clock_mean {tile} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet $tile/*/CLK] {
    set arrival [sta::pin_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set sum [expr {$sum + [figure $arrival]}]
    incr count
  }
  if {!$count} {
    fail "no clocked register pin found in $tile"
  }
  return [expr {$sum / $count}]
}

proc pin_group {name} {
  foreach {group pattern} {
    adc_sample {^adc_sample}
    tx_symbol {^tx_symbol}
    xchg_i {^xchg_i}
    xchg_e_o {^xchg_e_o}
    xchg_w_o {^xchg_w_o}
    eq {^eq_}
    err {^err_}
    reg_in {^reg_(valid|write|addr|wdata)}
    reg_out {^reg_(rvalid|rdata)}
    rx_rst_n {^rx_rst_n$}
    grp_en {^grp_en$}
    scan_en {^scan_en$}
    scan_in {^scan_in}
    scan_out {^scan_out}
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return other
}

set budget_period [get_property [get_clocks rx_clk] period]
set budget_uncertainty 27.0
set budgets [dict create]
set stream [open $::env(FLAT_PIN_BUDGETS) w]
puts $stream "tile\tpin\tgroup\tdirection\toutside_ps\tslack_ps"
foreach tile $tiles {
  set mean [tile_clock_mean $tile]
  foreach hpin [get_pins $tile/*] {
    set name [regsub {^.*/} [get_full_name $hpin] {}]
    set direction [get_property $hpin direction]
    if {$name eq "rx_clk" || [get_nets -quiet [get_full_name $hpin]] eq ""} {
      continue
    }
    set worst ""
    set worst_slack ""
    foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $hpin]]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
        continue
      }
      set slack [sta::pin_property $pin slack_max]
      set arrival [sta::pin_property $pin arrival_max_rise]
      set arrival_fall [sta::pin_property $pin arrival_max_fall]
      if {$slack eq "" || $slack eq "INF" || $arrival eq "" || $arrival eq "-INF"} {
        continue
      }
      set slack [figure $slack]
      set arrival [expr {max([figure $arrival], [figure $arrival_fall])}]
      if {$direction eq "input"} {
        set outside [expr {$arrival - $mean}]
      } else {
        set required [expr {$arrival + $slack}]
        set outside [expr {$budget_period + $mean - $budget_uncertainty - $required}]
      }
      if {$worst eq "" || $outside > $worst} {
        set worst $outside
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      continue
    }
    set group [pin_group $name]
    puts $stream [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $tile $name $group $direction $worst $worst_slack]
    if {![dict exists $budgets $group] || $worst > [lindex [dict get $budgets $group] 0]} {
      dict set budgets $group [list $worst $tile $name $worst_slack]
    }
  }
}
close $stream
dict for {group entry} $budgets {
  lassign $entry worst tile name slack
  puts [format "$label: pin budget %-10s outside %6.1f ps at %s/%s (flat slack %.1f ps)" $group $worst $tile $name $slack]
}
