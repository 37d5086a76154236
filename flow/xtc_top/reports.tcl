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

  # CELLS
  set vt_counts [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    dict incr vt_counts $vt
  }
  set cells [expr {[dict get $vt_counts L] + [dict get $vt_counts SL]}]
  puts $report [format "cells: %d without taps, %d SLVT (%.1f%%)" $cells [dict get $vt_counts SL] \
    [expr {100.0 * [dict get $vt_counts SL] / $cells}]]
  close $report
}
