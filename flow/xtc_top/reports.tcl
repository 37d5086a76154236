# TOP TIMING SUMMARY
# Worst and total slack of each clock, the worst slack of each class of path that the floorplan is built around,
# and the cell count with its SLVT share, in STAGE_clocks.rpt.
proc clock_slack {clock} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format "%s: WNS %.1f ps, TNS %.1f ps" $clock $worst $total]
}

proc class_slack {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  return [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
}

proc report_top_timing {stage} {
  set report [open [result_path ${stage}_clocks.rpt] w]
  foreach clock {rx_clk fab_clk} {
    puts $report [clock_slack $clock]
  }

  # PATH CLASSES
  set tile_clocks [get_pins u_tile_g*/rx_clk]
  puts $report "stage 9 (tiles to s_k): [class_slack $tile_clocks [get_pins -hierarchical u_group_g*.sub_sum*/D]]"
  puts $report "stage 9b (s_k and TARGET to error signs): [class_slack [all_registers -clock_pins] \
    [get_pins -hierarchical u_group_g*.err_sign*/D]]"
  foreach group {0 1 2 3} {
    puts $report "input band to row $group: [class_slack [get_pins -hierarchical u_input_band.*/CLK] \
      [get_pins "u_tile_g${group}_w*/adc_sample* u_tile_g${group}_w*/tx_symbol*"]]"
  }
  puts $report "exchange: [class_slack $tile_clocks [get_pins u_tile_g*/xchg_i*]]"
  puts $report "error signs to tiles: [class_slack [get_pins -hierarchical u_group_g*.err_sign*/CLK] \
    [get_pins u_tile_g*/err_sign*]]"
  puts $report "register bus to tiles: [class_slack [get_pins -hierarchical u_reg_bus.*/CLK] [get_pins u_tile_g*/reg_*]]"
  puts $report "pass-through across: [class_slack [get_pins -hierarchical u_passthrough.west_stage*/CLK] \
    [get_pins -hierarchical u_passthrough.data_out*/D]]"

  puts $report [vt_share]
  close $report
}

# CORNERS
# Setup and hold of each clock at each corner, in STAGE_corners.rpt.
proc report_clock_corners {stage} {
  set report [open [result_path ${stage}_corners.rpt] w]
  foreach corner {slow fast} {
    foreach clock {rx_clk fab_clk} {
      set line [format "%-5s %-8s" $corner $clock]
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -path_group $clock -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 1e9]
        set worst [get_property [lindex $paths 0] slack]
        set total 0.0
        foreach path $paths {
          set slack [get_property $path slack]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
        append line [format "  %s WNS %7.1f ps, TNS %7.1f ps" [dict get {max setup min hold} $side] $worst $total]
      }
      puts $report $line
    }
  }
  close $report
}

# CLOCK ARRIVALS
# For each clock and corner, the spread of the registers' arrivals as sign-off measures it (midway between early
# and late), the worst port register against the mean, and the arrival at each tile's clock pin, in
# STAGE_arrivals.rpt.
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc port_registers {} {
  set found [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set found [get_full_name $cell] 1
  }
  return $found
}

# Rising-edge registers of a clock, without the tiles and the clock gates, as sign-off counts them for the mean.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_clock_arrivals {stage} {
  set report [open [result_path ${stage}_arrivals.rpt] w]
  set ports [port_registers]
  foreach clock {rx_clk fab_clk} {
    set pins [register_clock_pins $clock]
    foreach corner {slow fast} {
      set times [lmap pin $pins {pin_arrival $pin $clock $corner}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set worst 0
      set worst_pin ""
      set count 0
      set band {}
      foreach pin $pins time $times {
        if {[string match u_input_band.* [get_full_name $pin]]} {
          lappend band $time
        }
        if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
          incr count
          if {abs($time - $mean) >= $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin [get_full_name $pin]
          }
        }
      }
      puts $report [format "%s %s: %d registers from %.1f to %.1f ps, mean %.1f ps; %d port registers, worst %.1f ps off the mean (%s)" \
        $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $count $worst $worst_pin]
      if {[llength $band]} {
        puts $report [format "  input band: %d registers, mean %.1f ps" [llength $band] \
          [expr {[tcl::mathop::+ {*}$band] / [llength $band]}]]
      }
      if {$clock eq "rx_clk"} {
        set tiles [lmap pin [get_pins u_tile_g*/rx_clk] {format %.1f [pin_arrival $pin $clock $corner]}]
        puts $report "  tile clock pins: $tiles"
      }
    }
  }
  close $report
  puts [read [set file [open [result_path ${stage}_arrivals.rpt]]]][close $file]
  report_clock_latency -include_internal_latency -digits 1
}
