source flow/lib/common.tcl
source flow/lib/bands.tcl
source flow/xtc_top/corners.tcl
source flow/xtc_top/clock_plan.tcl
source flow/xtc_top/reports.tcl
source $::env(PNR_HOOKS)

load_top_stage place 0
set block [ord::get_db_block]
set_wire_rc -signal -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M4-M7

# CHANNEL CROSSINGS
set core [$block getCoreArea]
set centre_x [between_columns 1]
set centre_y [between_rows 1]
set west_x [between_columns 0]
set east_x [between_columns 2]
set south_y [between_rows 0]
set north_y [between_rows 2]
set band_south_y [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [[tile_box 0 0] yMin]]) / 2}]
set band_west_x [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [[tile_box 0 0] xMin]]) / 2}]
set band_east_x [expr {([ord::dbu_to_microns [[tile_box 0 3] xMax]] + [ord::dbu_to_microns [$core xMax]]) / 2}]

set clock_plan_cell BUFx12f_ASAP7_75t_L
set clock_plan_buffers {}

# RX_CLK TRUNK
# The trunk climbs the channel between columns 1 and 2 from the port to the centre of the die, with a repeater
# in the south band and one where it crosses the channel above row 0. The tiles come off the port net here and
# go on the H-tree once the registers' tree stands.
set rx_port [[$block findBTerm rx_clk] getNet]
set rx_registers {}
foreach iterm [$rx_port getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
  } else {
    lappend rx_registers $iterm
  }
}
set trunk [clock_buffer rx_clk_trunk_0 $centre_x $band_south_y $rx_port]
set trunk [clock_buffer rx_clk_trunk_1 $centre_x $south_y $trunk]
set rx_centre [clock_buffer rx_clk_centre $centre_x $centre_y $trunk]

# RX_CLK REGISTER TAPS
# From the centre the registers' clock runs along the channel between rows 1 and 2 to the column channels west
# and east, and up and down those to the crossings above rows 0 and 2, one tap for each quadrant. Rows 0 and 1,
# the south band and the channels above both rows belong to the south quadrants. Without the taps the tree
# builder ran a 260 um wire from the centre back to the south band, which came out 50 ps slower on the global
# routes. The registers' side starts two buffers behind the centre, to which the tiles' H-tree is joined.
# The second buffer lets the top's registers see the clock one stage later, which brings them to the tiles'
# registers: at 800 ps the tiles' insertion of about 177 ps at SS left their registers after the top's mean, and
# the paths from the tiles' stage 8 outputs into the group logic missed the 5 ps goal (3.0-1250 closure).
set registers [clock_buffer rx_clk_registers $centre_x $centre_y $rx_centre]
set registers [clock_buffer rx_clk_registers_lag $centre_x $centre_y $registers]
set west [clock_buffer rx_clk_west $west_x $centre_y $registers]
set east [clock_buffer rx_clk_east $east_x $centre_y $registers]
split_loads $rx_registers $centre_x [ord::dbu_to_microns [[tile_box 2 0] yMin]] [list \
  [clock_buffer rx_clk_south_west $west_x $south_y $west] \
  [clock_buffer rx_clk_south_east $east_x $south_y $east] \
  [clock_buffer rx_clk_north_west $west_x $north_y $west] \
  [clock_buffer rx_clk_north_east $east_x $north_y $east]]

# FAB_CLK SPINE
# fab_clk runs from its west port along the channel between rows 1 and 2 to the centre, and from there the same
# length west and east to a tap in each pass-through band.
set fab_port [[$block findBTerm fab_clk] getNet]
set fab_registers [$fab_port getITerms]
set spine [clock_buffer fab_clk_spine $centre_x $centre_y $fab_port]
split_loads $fab_registers $centre_x "" [list \
  [clock_buffer fab_clk_west $band_west_x $centre_y $spine] \
  [clock_buffer fab_clk_east $band_east_x $centre_y $spine]]

legalize_clock_plan

# REGISTER TREES
# The tree builder looks through the trunk, the spine and the taps, builds below each tap and balances the taps
# of one clock against each other, gated branches included. Below a skew bound of about 40 ps it spends skew on
# purpose and the rx_clk registers spread over 100 ps, which puts port registers near the edge of the sign-off
# window. Clock wires are estimated as M5 and the buffers are LVT, as in the tile.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set max_skew 40

# A leaf of the decoder's target3 registers, spread over 86 um of the north band, gave a slew of 34 ps at its
# farthest register, so no cluster of sinks spans more than 40 um.
set max_cluster_span 40
set bands [lift_bands]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L {*}[tree_skew_bound $max_skew] \
  -sink_clustering_max_diameter $max_cluster_span
restore_bands $bands
centre_far_leaves 8.0
detailed_placement

# TILE H-TREE
# The H-tree is centred on the tiles' clock pins, which sit on the tiles' north edges, 63 um north of the centre
# of the die. The centre drives up its column channel and along row 2 to the column channels west and east,
# each of those up and down its channel to a tap midway between two pin rows, each tap up and down to a buffer
# just above each pin row, and that buffer to its two pins. Every pin sees the same four buffers and, but for
# 8 um at the centre, the same wire. All its nets but the centre's lie in the channels.
#
# The tiles' registers must see the clock when the top's registers do, so the pins must lead the top's
# registers by the tile's insertion delay (155 to 185 ps at SS and 95 to 115 ps at FF in its Liberty, at the
# pins' slew). Taken from the centre, the four buffers lead the registers' tree by about 165 ps at SS and 92 ps
# at FF on the extracted routes.
set pair_offset 1.5
lassign [pin_centre {0 1 2 3} {0 1 2 3}] -> pins_y
lassign [pin_centre {0 1 2 3} {0 1}] pins_west_x
lassign [pin_centre {0 1 2 3} {2 3}] pins_east_x
lassign [pin_centre {0 1} {0 1}] -> pins_south_y
lassign [pin_centre {2 3} {0 1}] -> pins_north_y
set h_west [clock_buffer rx_clk_tiles_west $pins_west_x [expr {$pins_y + $pair_offset}] $rx_centre]
set h_east [clock_buffer rx_clk_tiles_east $pins_east_x [expr {$pins_y + $pair_offset}] $rx_centre]
foreach {name x y h_half groups wires} [list \
    south_west $pins_west_x $pins_south_y $h_west {0 1} {0 1} \
    north_west $pins_west_x $pins_north_y $h_west {2 3} {0 1} \
    south_east $pins_east_x $pins_south_y $h_east {0 1} {2 3} \
    north_east $pins_east_x $pins_north_y $h_east {2 3} {2 3}] {
  set tap [clock_buffer rx_clk_tiles_$name $x [expr {$y + $pair_offset}] $h_half]
  foreach group $groups {
    lassign [pin_centre $group $wires] -> pin_y
    set pair [clock_buffer rx_clk_tiles_g${group}_w[lindex $wires 0] $x [expr {$pin_y + $pair_offset}] $tap]
    foreach wire $wires {
      [tile_clock_pin $group $wire] connect $pair
    }
  }
}
legalize_clock_plan

# The H-tree's nets get double spacing. With single spacing the east half's channel coupled 11 fF more onto its
# trunk than the west's did, and the east tiles' pins came 13 ps late at SS, which their paths into the group
# logic paid for.
create_ndr -name tile_tree_spacing -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if {[string match rx_clk_tiles_* [$net getName]]} {
    assign_ndr -ndr tile_tree_spacing -net [$net getName]
  }
}

# PORT BUDGETS
# The SDC is read again now that the trees stand, so port delays count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals cts_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic, and repair alone left two ports without one
# (cfg_in_data[15] and cfg_in_valid). Every port that meets logic gets one here, ahead of hold repair, which
# then puts 500 fewer cells on the inputs. An output's buffer drives its port alone, and any other load stays on
# the register's side, because a gate behind the buffer (the decoder's handshake gate on cfg_in_ready) makes the
# top's views disagree with its own timing.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "OUTPUT"} {
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer \
      -net_name port_net
    incr port_buffers
    continue
  }
  set bare 0
  foreach iterm $iterms {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "ports: $port_buffers buffers added"

# Synthesis puts an HB1xp67 between the tie cell and cfg_out_data[15]. Placed 40 um from its pin it gave a slew
# of 0.322 ns at SS in sign-off (limit 0.32 ns), which repair on the estimates did not see, so a delay cell that
# drives a port becomes a BUFx2.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match HB* [[$inst getMaster] getName]]} {
      replace_cell $inst BUFx2_ASAP7_75t_L
      puts "ports: [$inst getName] drives [$bterm getName], now BUFx2"
    }
  }
}

# REPAIR
# Most hold misses are inputs, whose minimum delay of 0 counts from the mean arrival, against registers whose
# own branch of the tree carries the derates apart from the register that sign-off takes for the mean. Setup
# repair adds no buffers, as at placement.
set hold_margin 5
repair_design
adopt_band_cells
stage_classes cts "before repair"
repair_timing -setup -skip_buffering
adopt_band_cells
repair_timing -hold -hold_margin $hold_margin
adopt_band_cells
detailed_placement
check_placement
estimate_parasitics -placement
stage_classes cts "after repair"

report_stage cts
report_corners cts
report_top_timing cts
report_clock_arrivals cts
report_clock_corners cts
save_stage cts
