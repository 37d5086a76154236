source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/bands.tcl
source flow/xtc_tile/slice_plan.tcl

load_stage setup
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# The core is sized for the cells as they will stand after the scan swap.
proc scan_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double([ord::microns_to_dbu 1]) ** 2}]
}

set band_registers {
  south  {{^u_front[./](hist_s2|tx_hist_s2|interp_outer_s3|interp_inner_s3|ua_s3)\[}}
  middle {{^u_front[./](y_s4|y_west_s4|ua_s4)\[} {^u_fir[./](y_s5|ua_s5|y_prev_s5|ua_prev_s5)\[}}
}
set contents [band_contents $band_registers]
set total_area [scan_area [$block getInsts]]
set south_area [scan_area [dict get $contents south]]
set middle_area [scan_area [dict get $contents middle]]

# OUTLINE
# The outline is the one that the 1.0 netlist filled to 58%, 450 rows. The 1.1 function's netlist fills it to
# about 58.2%, and the top is built around this outline.
set utilization 0.58
set die_width 44.0
set die_height 123.66
set core_left 0.54
set core_bottom 1.08
set row_height 0.27
set site_width 0.054
set core_width [expr {floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
set core_rows [expr {int(round(($die_height - 2 * $core_bottom) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2 of cells, %.2f%% full" \
  $die_width $die_height $core_width $core_height $total_area [expr {100 * $total_area / ($core_width * $core_height)}]]

# BANDS
# Each band is as tall as its cells need at the tile's utilization. The north band is the rest of the core and
# takes the FIR, the LMS, the registers and every cell that belongs to no other band.
proc band_rows {area} {
  return [expr {int(ceil($area / $::utilization / $::core_width / $::row_height))}]
}
set south_top [expr {$core_bottom + [band_rows $south_area] * $row_height}]
set middle_top [expr {$south_top + [band_rows $middle_area] * $row_height}]
set core_right [expr {$core_left + $core_width}]
set band_boxes [dict create \
  south  [list $core_left $core_bottom $core_right $south_top] \
  middle [list $core_left $south_top $core_right $middle_top] \
  north  [list $core_left $middle_top $core_right $core_top]]

# SCAN FLOPS
swap_scan_flops scan_en

# The swap made new instances, so the band contents are found again.
set contents [band_contents $band_registers]
foreach band {south middle} {
  set region [create_band $band [dict get $band_boxes $band]]
  foreach inst [dict get $contents $band] {
    $region addInst $inst
  }
  puts [format "band %s: %.2f to %.2f um, %d cells, %.1f um2" $band \
    [lindex [dict get $band_boxes $band] 1] [lindex [dict get $band_boxes $band] 3] \
    [llength [dict get $contents $band]] [scan_area [dict get $contents $band]]]
}
puts [format "band north: %.2f to %.2f um" $middle_top $core_top]

# PINS
# Lane columns are a fifth of the core wide, so each lane's ADC samples, transmit symbols, outputs and error
# signs enter and leave above or below the lane's own column.
suppress_message PPL 70
set column_width [expr {$core_width / 5}]
proc column_span {index} {
  set left [expr {$::core_left + $index * $::column_width}]
  return [list $left [expr {$left + $::column_width}]]
}
set lane_columns {0 1 3 4}

foreach lane {0 1 2 3} column $lane_columns {
  set samples [lrange [port_bits adc_sample] [expr {6 * $lane}] [expr {6 * $lane + 5}]]
  set symbols {}
  foreach wire {0 1 2 3} {
    lappend symbols {*}[lrange [port_bits tx_symbol] [expr {8 * $wire + 2 * $lane}] [expr {8 * $wire + 2 * $lane + 1}]]
  }
  place_edge_pins [concat $samples $symbols] south M5 {*}[column_span $column]

  set outputs [lrange [port_bits eq_data] [expr {10 * $lane}] [expr {10 * $lane + 9}]]
  set signs [lrange [port_bits err_sign] [expr {2 * $lane}] [expr {2 * $lane + 1}]]
  place_edge_pins [concat $outputs $signs] north M5 {*}[column_span $column]
}

# Each chain's two scan pins stand together, chain 0 to the west, because the chains run over strips of the tile
# from west to east.
set control {rx_clk rx_rst_n grp_en eq_valid err_valid reg_valid reg_write reg_rvalid scan_en}
foreach scan_input [port_bits scan_in] scan_output [port_bits scan_out] {
  lappend control $scan_input $scan_output
}
foreach bus {reg_addr reg_wdata reg_rdata} {
  lappend control {*}[port_bits $bus]
}
place_edge_pins $control north M5 {*}[column_span 2]

# Exchange slot 1 comes from the east neighbour for three of the four wires of a group and slot 3 from the west
# for three of four. Slot 2 is split, lanes 0 and 1 east and lanes 2 and 3 west.
set exchange [port_bits xchg_i]
set east_pins [concat [port_bits xchg_e_o] [lrange $exchange 0 47]]
set west_pins [concat [port_bits xchg_w_o] [lrange $exchange 48 95]]
place_edge_pins $east_pins east M4 $south_top $middle_top
place_edge_pins $west_pins west M4 $south_top $middle_top

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER GRID
# M1 and M2 rails follow the rows and M5 straps carry them, and the straps are the tile's supply pins. The top
# drops onto them from M8 through M6 and M7.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# SLICES
# In the south and middle bands the slice flops are packed at the band's utilization. In the north band the FIR's
# logic lies between its slices, and packed so its slices end a third of the way up and the logic spills over into
# the LMS, with about 2,000 nets across that line. The north slices are therefore spread over the height that the
# FIR and the coefficient flops need at the tile's utilization.
set fir_cells {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[$inst getRegion] eq "NULL" && ([string match u_fir.* $name] || [regexp {^u_lms[./]coef_s14\[} $name])} {
    lappend fir_cells $inst
  }
}
set fir_rows [band_rows [scan_area $fir_cells]]
set lane_flops {}
foreach inst [$block getInsts] {
  set key [slice_of [plain_name $inst]]
  if {[lindex $key 0] eq "north" && [lindex $key 1] eq "lane0"} {
    lappend lane_flops $inst
  }
}
set north_density [expr {[scan_area $lane_flops] / ($column_width * $fir_rows * $row_height)}]
puts [format "slices: north FIR %d rows, slice density %.3f" $fir_rows $north_density]
set slice_densities [dict create south $utilization middle $utilization north $north_density]
plan_slices $band_boxes $slice_densities $::env(RESULTS_DIR)/slice_sites.tsv

save_stage floorplan
