source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/bands.tcl

load_stage setup
set block [ord::get_db_block]

# TILES
set tiles [dict create]
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile_g([0-3])_w([0-3])$} [$inst getName] -> group wire]} {
    dict set tiles $group $wire $inst
    incr tile_count
  }
}
if {$tile_count != 16} {
  error "expected 16 tiles u_tile_g<g>_w<i>, found $tile_count"
}
set tile_master [[dict get $tiles 0 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# OUTLINE
# Tile corners sit on the M4 and M5 track pitch (0.048 um), so that the tile's pins lie on the top's tracks, and in
# x also on the site grid. The tile pitch is then 54.000 um across and 133.632 um up, which leaves 10.000 um
# columns and 9.972 um rows between tiles.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set band 10.0
set channel 10.0
set row_height 0.27
set site_width 0.054
set step_x 0.432
set step_y 0.048
set core_margin_x 0.54
set core_margin_y 1.08

set tile_left [snap_up $band $step_x]
set tile_bottom [snap_up $band $step_y]
set pitch_x [expr {floor(($tile_width + $channel) / $step_x + 1e-9) * $step_x}]
set pitch_y [expr {floor(($tile_height + $channel) / $step_y + 1e-9) * $step_y}]
set tiles_right [expr {$tile_left + 3 * $pitch_x + $tile_width}]
set tiles_top [expr {$tile_bottom + 3 * $pitch_y + $tile_height}]

set die_width [snap_up [expr {$tiles_right + $band}] $site_width]
set core_rows [expr {int(ceil(($tiles_top + $band - 2 * $core_margin_y) / $row_height - 1e-9))}]
set core_top [expr {$core_margin_y + $core_rows * $row_height}]
set die_height [expr {$core_top + $core_margin_y}]
set core_right [expr {$die_width - $core_margin_x}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "outline: die %.3f x %.3f um, tile pitch %.3f x %.3f um, channels %.3f x %.3f um" \
  $die_width $die_height $pitch_x $pitch_y [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]

# TILE PLACEMENT
# One row a group, group 0 to the south, wire 0 to the west.
dict for {group row} $tiles {
  dict for {wire inst} $row {
    set x [expr {$tile_left + $wire * $pitch_x}]
    set y [expr {$tile_bottom + $group * $pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
  }
}

# SCAN FLOPS
# The flow library's swap stops at any sequential cell without a twin, and the tiles' timing views make them
# sequential, so the top's own flops are rebuilt here with the same twins and pins.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SI] eq "NULL" && ![string match ICG* [$master getName]]} {
    error "flop without a scan twin: [$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flops swapped to SDFH"

# BANDS
# The west and east bands hold the pass-through in the middle 280 um of their edges. Each group's logic is fenced
# in the channel north of its row, between the west and east bands, and group 3's joins the north band.
set middle [expr {$die_height / 2}]
set pass_bottom [expr {$middle - 140}]
set pass_top [expr {$middle + 140}]
set band_boxes [dict create \
  south [list $core_margin_x $core_margin_y $core_right $tile_bottom] \
  north [list $core_margin_x $tiles_top $core_right $core_top] \
  west  [list $core_margin_x $pass_bottom $tile_left $pass_top] \
  east  [list $tiles_right $pass_bottom $core_right $pass_top]]
foreach group {0 1 2} {
  set channel_bottom [expr {$tile_bottom + $group * $pitch_y + $tile_height}]
  dict set band_boxes group$group [list $tile_left $channel_bottom $tiles_right [expr {$channel_bottom + $pitch_y - $tile_height}]]
}

# A group's TARGET register goes with its logic, because the stage 9b error path starts there, and its clock
# gate goes with it. Left in the north band, the gate drove 400 um of clock wire at a slew of 700 ps.
set band_registers {
  south  {{^u_input_band[./]}}
  north  {{^u_decision_band[./]} {^u_cfg_decoder[./](?!target[0-2]|u_gate_target[0-2][./])} {^u_reg_bus[./]}
          {^u_reset_retime[./]} {^u_group_g3[./]}}
  west   {{^u_passthrough[./]west_stage\[}}
  east   {{^u_passthrough[./](data_out|rst_n_q)}}
  group0 {{^u_group_g0[./]} {^u_cfg_decoder[./]target0\[} {^u_cfg_decoder[./]u_gate_target0[./]}}
  group1 {{^u_group_g1[./]} {^u_cfg_decoder[./]target1\[} {^u_cfg_decoder[./]u_gate_target1[./]}}
  group2 {{^u_group_g2[./]} {^u_cfg_decoder[./]target2\[} {^u_cfg_decoder[./]u_gate_target2[./]}}
}
set contents [band_contents $band_registers]
dict for {name box} $band_boxes {
  set region [create_band $name $box]
  foreach inst [dict get $contents $name] {
    $region addInst $inst
  }
  lassign $box x0 y0 x1 y1
  puts [format "band %-6s %7.3f %7.3f to %7.3f %7.3f um, %5d cells, %6.1f um2, %4.1f%% full" $name $x0 $y0 $x1 $y1 \
    [llength [dict get $contents $name]] [cell_area [dict get $contents $name]] \
    [expr {100 * [cell_area [dict get $contents $name]] / (($x1 - $x0) * ($y1 - $y0))}]]
}

# PINS
# Each tile column takes the ADC samples and transmit symbols of its wire in all four groups, and the decisions
# of one group leave above one column.
suppress_message PPL 70
proc column_span {wire} {
  set left [expr {$::tile_left + $wire * $::pitch_x}]
  return [list $left [expr {$left + $::tile_width}]]
}

foreach wire {0 1 2 3} {
  set inputs {}
  foreach group {0 1 2 3} {
    set tile_wire [expr {4 * $group + $wire}]
    lappend inputs {*}[lrange [port_bits adc_sample] [expr {24 * $tile_wire}] [expr {24 * $tile_wire + 23}]]
    lappend inputs {*}[lrange [port_bits tx_symbol] [expr {32 * $group + 8 * $wire}] [expr {32 * $group + 8 * $wire + 7}]]
  }
  place_edge_pins $inputs south M5 {*}[column_span $wire]
}
place_pin -pin_name rx_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Above each column the scan ports of its four tiles stand over the tiles' own scan pins, 19 to 21 um into the
# tile, so that the scan nets run straight north over the column. The decisions of one group take the rest of
# the column's edge, and the control ports the channel between columns 1 and 2.
set scan_inputs [port_bits scan_in]
set scan_outputs [port_bits scan_out]
foreach column {0 1 2 3} {
  lassign [column_span $column] left right
  set decisions [lrange [port_bits dec_data] [expr {12 * $column}] [expr {12 * $column + 11}]]
  lappend decisions [lindex [port_bits dec_valid] $column]
  place_edge_pins [lrange $decisions 0 5] north M5 $left [expr {$left + 12}]
  place_edge_pins [lrange $decisions 6 end] north M5 [expr {$left + 28}] $right

  set tile_scan {}
  foreach group {0 1 2 3} {
    foreach chain {0 1 2 3} {
      set index [expr {16 * $group + 4 * $column + $chain}]
      lappend tile_scan [lindex $scan_inputs $index] [lindex $scan_outputs $index]
    }
  }
  place_edge_pins $tile_scan north M5 [expr {$left + 12}] [expr {$left + 28}]
}

set control {rx_rst_n cfg_in_valid cfg_in_ready cfg_out_valid cfg_out_ready scan_en}
foreach index {64 65 66} {
  lappend control [lindex $scan_inputs $index] [lindex $scan_outputs $index]
}
foreach bus {cfg_in_data cfg_out_data} {
  lappend control {*}[port_bits $bus]
}
lassign [column_span 1] -> control_left
lassign [column_span 2] control_right
place_edge_pins $control north M5 $control_left $control_right

# fab_clk and fab_rst_n fall at mid-height, between the two halves of the transmit bus.
set pass_in [port_bits pt_in_data]
set west_pins [concat [lrange $pass_in 0 143] fab_clk fab_rst_n [lrange $pass_in 144 287]]
place_edge_pins $west_pins west M4 $pass_bottom $pass_top
place_edge_pins [port_bits pt_out_data] east M4 $pass_bottom $pass_top

# TAPS
# Rows stop one site and at least 0.33 um short of the tiles, so that no cell or rail touches a tile edge. The
# channels' M5 straps end 0.27 um short of a tile, and a rail any closer than 0.33 um lies at the strap end, where
# its via to M5 does not fit. Such a rail was fed only from the column channels, 22 um away, and dropped 23 mV.
set tile_row_gap 0.33
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $site_width -halo_width_y $tile_row_gap

# POWER GRID
# Rails on M1 and M2 in the channels and bands rise through M5 and M6 straps. The M6 straps also cross the
# tiles' M5 supply pins. M7, M8 and M9 carry the supply down from the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP MAP
# VDD bumps stand on a 50 um grid centred on the die, 5 across and 11 up. VSS bumps sit half a pitch off in both
# directions, 4 across and 10 up. Sign-off feeds the M9 straps under each bump's pad at the same places.
set bump_pitch 50.0
set bump_x [expr {$die_width / 2 - 2 * $bump_pitch}]
set bump_y [expr {$die_height / 2 - 5 * $bump_pitch}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Sign-off feeds a tile's whole current into its M5 pins along their middle, so the M6 pitch is 1/24 of the tile
# pitch and a VSS and VDD pair straddles that line on every tile row. Between two straps the pins' 3.9 ohm/um
# cost 7 to 11 mV.
set m6_pitch [expr {$pitch_y / 24}]
set tile_middle [expr {$tile_bottom + $tile_height / 2}]
set m6_offset [expr {fmod($tile_middle - 0.192 - $core_margin_y, $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

# M8 pairs every 10 um put a strap of each net under every bump row. M9 runs in bundles of six 1.8 um straps
# under each bump column, because one strap may be at most 2 um wide. The grid generator drops M9 straps that
# stand less than about 2 um apart, so the bundle pitch is 4 um.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 3.2 -pitch 10.0 -offset [expr {$bump_y - $core_margin_y}] \
  -starts_with POWER
foreach shift {-10 -6 -2 2 6 10} {
  add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing [expr {$bump_pitch / 2 - 1.8}] -pitch $bump_pitch \
    -offset [expr {$bump_x + $shift - $core_margin_x}] -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default cut arrays above M6 break the via spacing rules of the kit, so their pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The core's M5 straps end a row short of the tiles. Ended 0.16 um below a tile, a VSS strap left the router no
# room beside the tile's M5 input pin above it (four spacing faults).
define_pdn_grid -name tile -voltage_domains CORE -macro -cells xtc_tile -halo {0.054 0.27 0.064 0.27}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

save_stage floorplan
