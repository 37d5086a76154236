source flow/lib/common.tcl
source flow/lib/eco.tcl

# START DATABASE
# The routed, filled 1.0 tile, timed on its sign-off extraction.
read_corner_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_cell_choice
eco_read_parasitics $::env(ECO_START_SPEF)

set block [ord::get_db_block]
set report [result_path eco.rpt]
file delete $report

proc eco_fail {message} {
  error "eco 1.1: $message"
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc pin_net_name {inst pin} {
  return [[pin_net $inst $pin] getName]
}

proc register {name} {
  return [instance [string map {[ \\[ ] \\]} $name]]
}

# ALIGN WRITE
# The strobe that restarts the tile on a SKEW or PHASE write leaves the register block on one gate and enters the
# restart gate of the control block on one pin. The ECO cuts it there.
set restart_gate [instance u_ctrl._32_]
set align_write [pin_net $restart_gate C]
set align_driver [$align_write getFirstOutput]
if {[llength [$align_write getITerms]] != 2 || $align_driver eq "NULL" || ![string match u_regs.* [[$align_driver getInst] getName]]} {
  eco_fail "[$align_write getName] is not the register block's align write strobe into the restart gate"
}

set paths_before [result_path eco_paths_before.rpt]
report_checks -through [get_pins u_ctrl._32_/C] -path_delay max -corner slow -digits 1 > $paths_before
report_checks -through [get_pins u_ctrl._32_/C] -path_delay min -corner fast -digits 1 >> $paths_before

# WRITE DATA NEAR THE REGISTERS
# Each request data bit reaches the SKEW and PHASE registers through a buffer tree. The comparators take the
# branch that already feeds that register's next-state gate, so that no new wire crosses the tile for the data.
# They are placed beside the register, because its output starts the interpolator's critical paths and must not
# carry a longer wire.
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets {*}[buffer_tree [pin_net [$iterm getInst] Y]]
    }
  }
  return $nets
}

proc data_branch {bit register} {
  set request [register "u_regs.req_wdata\[$bit\]\$_DFF_P_"]
  set next_state [[pin_net $register D] getFirstOutput]
  foreach net [buffer_tree [pin_net $request QN]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq [$next_state getInst]} {
        return [$net getName]
      }
    }
  }
  eco_fail "no branch of request data bit $bit feeds [$register getName]"
}

# NEW CELLS
# A cell is named after the net it drives, with a prefix, since a netlist reader refuses a cell and a net of one name.
proc cell_name {net} {
  return [string map {u_regs. u_regs.eco_} $net]
}

# {instance master {pin net ...} output_net anchor}, placed nearest to the anchor cell. Every register here has
# only QN, so a comparator of two QN outputs gives the difference of the stored bits.
set cells {}
foreach field {skew phase} {
  set differences {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set stored [register "u_regs.$field\[$bit\]\$_SDFFE_PP0P_"]
    set name u_regs.align_${field}_differs_$bit
    lappend cells [list $name XOR2xp5_ASAP7_75t_L [list A [data_branch $bit $stored] B [pin_net_name $stored QN]] $name \
      [$stored getName]]
    lappend differences $name
  }
  set name u_regs.align_${field}_changes
  lappend cells [list $name OR4x2_ASAP7_75t_L [list A [lindex $differences 0] B [lindex $differences 1] \
    C [lindex $differences 2] D [lindex $differences 3]] $name [cell_name [lindex $differences 0]]]
}

set address [register "u_regs.req_addr\[0\]\$_DFF_P_"]
set address_low [pin_net_name $address QN]
lappend cells [list u_regs.align_phase_selected INVx1_ASAP7_75t_L [list A $address_low] u_regs.align_phase_selected \
  [$address getName]]
lappend cells [list u_regs.align_change AO22x1_ASAP7_75t_L \
  [list A1 $address_low A2 u_regs.align_skew_changes B1 u_regs.align_phase_selected B2 u_regs.align_phase_changes] \
  u_regs.align_change u_ctrl._32_]
lappend cells [list u_regs.align_write_change AND2x2_ASAP7_75t_L [list A [$align_write getName] B u_regs.align_change] \
  u_regs.align_write_change u_ctrl._32_]

# PLACEMENT
# Fill cells give way to the new cells, nearest to the cell each one joins, and only a run of fill exactly as wide
# as the new cell is taken, so that no start cell moves and no gap is left. The router holds every other wire, so
# a run is taken only where no signal wire crosses it on M1 or M2, which would shut in the new cell's pins.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  lassign [[$row getBBox] ll] row_x row_y
  dict set rows $row_y $row
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set low_wires {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2}} {
      continue
    }
    for {set row [expr {[$shape yMin] / $row_height}]} {$row * $row_height < [$shape yMax]} {incr row} {
      dict lappend low_wires $row [list [$shape xMin] [$shape xMax]]
    }
  }
}

proc crossed {x_min x_max y} {
  upvar low_wires low_wires row_height row_height
  set row [expr {$y / $row_height}]
  if {![dict exists $low_wires $row]} {
    return 0
  }
  foreach span [dict get $low_wires $row] {
    lassign $span wire_min wire_max
    if {$wire_max > $x_min && $wire_min < $x_max} {
      return 1
    }
  }
  return 0
}

set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y cells_in_row} $fill {
  dict set fill $y [lsort -integer -index 0 $cells_in_row]
}

proc take_fill {target_x target_y width} {
  upvar fill fill low_wires low_wires row_height row_height
  set best {}
  set best_distance inf
  dict for {y row} $fill {
    set row_distance [expr {abs($y - $target_y)}]
    if {$row_distance >= $best_distance} {
      continue
    }
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] start
      set end $start
      set last $first
      while {$last < $count && $end - $start < $width} {
        lassign [lindex $row $last] x fill_width
        if {$x != $end} {
          break
        }
        set end [expr {$x + $fill_width}]
        incr last
      }
      if {$end - $start != $width || [crossed $start $end $y]} {
        continue
      }
      set distance [expr {$row_distance + abs($start + $width / 2 - $target_x)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $y $start $first [expr {$last - 1}]]
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no run of fill cells $width wide"
  }
  lassign $best y start first last
  set removed {}
  foreach entry [lrange [dict get $fill $y] $first $last] {
    lappend removed [[lindex $entry 2] getName]
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set fill $y [lreplace [dict get $fill $y] $first $last]
  return [list $start $y $removed]
}

set before [eco_snapshot]
set removed_fill {}
foreach cell $cells {
  lassign $cell name master connections output anchor
  set width [[[ord::get_db] findMaster $master] getWidth]
  lassign [[instance $anchor] getLocation] anchor_x anchor_y
  lassign [take_fill $anchor_x $anchor_y $width] x y removed
  foreach fill_name $removed {
    lappend removed_fill [list $fill_name [cell_name $name]]
  }
  set orientation [[dict get $rows $y] getOrient]
  place_inst -name [cell_name $name] -cell $master -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orientation -status PLACED
}

# CONNECTIONS
foreach cell $cells {
  lassign $cell name master connections output
  make_net $output
}
disconnect_pin [$align_write getName] u_ctrl._32_/C
connect_pin u_regs.align_write_change u_ctrl._32_/C
foreach cell $cells {
  lassign $cell name master connections output
  connect_pin $output [cell_name $name]/Y
  foreach {pin net} $connections {
    connect_pin $net [cell_name $name]/$pin
  }
}
global_connect
check_placement

set changes [eco_changes $before [eco_snapshot]]
eco_write_changes [result_path eco_changes.tsv] $changes
set out [open [result_path eco_fill_removed.tsv] w]
puts $out "fill_cell\tgave_way_to"
foreach entry $removed_fill {
  puts $out [join $entry \t]
}
close $out

# CHANGED NETS
# Every net on a new cell, and the strobe that lost its load, loses its wires. The router's own scratch session
# routes these alone, with every other wire held.
set rerouted {}
foreach cell $cells {
  foreach iterm [[$block findInst [cell_name [lindex $cell 0]]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict set rerouted [$align_write getName] $align_write
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open [result_path eco_nets.txt] w]
puts $out [join [lsort [dict keys $rerouted]] \n]
close $out
puts "eco 1.1: [llength $cells] cells added, [llength $removed_fill] fill cells removed, [dict size $rerouted] nets to route"

save_stage eco_placed
