source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/bands.tcl
source flow/lib/spares.tcl
source $::env(PNR_HOOKS)

load_stage floorplan

# GLOBAL PLACEMENT
# The placer neither buffers nor resizes here, because cells that it would add join no band.
set place_density 0.64
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SPARE CELLS
# One group stands beside the register block and the restart logic, within 5 um of their centre. Seven start on
# a grid of two columns and four rows, less the point nearest that group, and all are then drawn towards the
# farthest register until every register lies within 20 um of a group.
proc register_centre {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[regexp -- $pattern [plain_name $inst]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  return [list [ord::dbu_to_microns [expr {int($sum_x / $count)}]] [ord::dbu_to_microns [expr {int($sum_y / $count)}]]]
}

proc register_points {} {
  set points {}
  foreach flop [scan_flops] {
    set box [$flop getBBox]
    lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

# Returns the register farthest from its nearest group, its distance and the index of that group.
proc farthest_register {registers groups} {
  set worst {0 0}
  set worst_distance -1
  set worst_group 0
  foreach register $registers {
    lassign $register x y
    set nearest 1e9
    set index 0
    foreach group $groups {
      lassign $group gx gy
      set distance [expr {hypot($x - $gx, $y - $gy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $index
      }
      incr index
    }
    if {$nearest > $worst_distance} {
      set worst $register
      set worst_distance $nearest
      set worst_group $nearest_group
    }
  }
  return [list $worst $worst_distance $worst_group]
}

set core [[ord::get_db_block] getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
  core_x0 core_y0 core_x1 core_y1
set register_group [register_centre {{^u_regs[./]} {^u_ctrl[./]}}]
set grid {}
foreach row {0 1 2 3} {
  foreach column {0 1} {
    lappend grid [list [expr {$core_x0 + (0.25 + 0.5 * $column) * ($core_x1 - $core_x0)}] \
      [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / 4}]]
  }
}
set nearest [lindex [farthest_register [list $register_group] $grid] 2]
set grid [lreplace $grid $nearest $nearest]

# Registers still move by up to 1.3 um in the incremental placement and legalization that follow, so the groups
# are drawn to 18.5 um. The register group may leave the centre by up to 5 um.
set spare_reach 20.0
set spare_margin 1.5
set register_slack 5.0
set registers [register_points]
set groups [concat [list $register_group] $grid]
set steps 3000
for {set step 0} {$step < $steps} {incr step} {
  lassign [farthest_register $registers $groups] worst distance
  if {$distance <= $spare_reach - $spare_margin} {
    break
  }
  set index [lindex [farthest_register [list $worst] $groups] 2]
  lassign [lindex $groups $index] gx gy
  lassign $worst wx wy
  set pull [expr {(1.0 - 0.95 * $step / $steps) / $distance}]
  set gx [expr {$gx + ($wx - $gx) * $pull}]
  set gy [expr {$gy + ($wy - $gy) * $pull}]
  if {$index == 0} {
    lassign $register_group cx cy
    set offset [expr {hypot($gx - $cx, $gy - $cy)}]
    if {$offset > $register_slack} {
      set gx [expr {$cx + ($gx - $cx) * $register_slack / $offset}]
      set gy [expr {$cy + ($gy - $cy) * $register_slack / $offset}]
    }
  }
  lset groups $index [list $gx $gy]
}
puts [format "spares: farthest register %.1f um from a group after %d steps" $distance $step]
if {$distance > $spare_reach} {
  error "spares: a register lies [format %.1f $distance] um from the nearest group"
}

set rx_clk_net [[[ord::get_db_block] findBTerm rx_clk] getNet]
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set index 0
foreach point $groups {
  place_spare_group spare_g$index {*}$point $rx_clk_net $scan_enable_net
  incr index
}
report_spare_area spare_

# SCAN CHAINS
stitch_scan_chains scan_in scan_out 4
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0

# PORT BUFFERS
# Every switching port meets a buffer, so that the top sees one known load and drive at each pin. An output's
# buffer drives the top's wire, up to 12 fF at the pin before the top's first buffer (eq_data, reg_rdata), so it
# is a BUFx6f, and repair may not size it down to the 8 fF load of the tile's own constraints.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_L
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [$iterm getInst]
    }
  }
}
adopt_band_cells

# REPAIR
estimate_parasitics -placement
repair_design
adopt_band_cells
stage_classes place "before repair"
repair_timing -setup {*}[fixed_cell_repair]
adopt_band_cells

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement
stage_classes place "after repair"

check_stage_integrity place
report_stage place
save_stage place
write_verilog [result_path place.v]
