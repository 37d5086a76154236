# SLICE PLAN
# Five columns run south to north: lanes 0 and 1, the coefficient column, lanes 2 and 3. Bit b of each register
# below sits in slice b of its column, LSB to the south, inside the band of its stage. Module output ports reach
# the netlist flattened with element 0 in the top bits, so their lane is counted down from the top. Synthesis
# numbers the stage 7 carry from bit 0 (the RTL's bit 2) and names the stage 8 register after eq_data, whose bit k
# is bit k % 10 of lane k / 10.
set slice_columns {lane0 lane1 coef lane2 lane3}

set slice_registers {
  south  {^u_front[./]interp_(outer|inner)_s3\[(\d)\]\[(\d)\]\[(\d+)\]}  {lane 2 bit 4}
  middle {^u_front[./]y_(west_)?s4\[(\d+)\]}                            {flat 2 words 4}
  middle {^u_fir[./]y_s5\[(\d)\]\[(\d)\]\[(\d+)\]}                      {lane 2 bit 3}
  middle {^u_fir[./]y_prev_s5\[(\d+)\]}                                 {flat 1 words 16}
  north  {^u_fir[./]fir_(tx_)?prod_s6\[(\d)\]\[(\d+)\]\[(\d+)\]}        {lane 2 bit 4}
  north  {^u_fir[./]fir_sum_s7\[(\d)\]\[(\d+)\]}                       {lane 1 bit 2}
  north  {^u_fir[./]fir_carry_s7\[(\d)\]\[(\d+)\]}                     {lane 1 bit 2 offset 2}
  north  {^eq_data\[(\d+)\]}                                           {index 1 width 10}
  north  {^u_lms[./]coef_s14\[(\d+)\]}                                  {flat 1 words 17 column coef}
}

# Returns band, column and bit of a slice register, or nothing for any other instance.
proc slice_of {name} {
  foreach {band pattern fields} $::slice_registers {
    set groups [regexp -inline -- $pattern $name]
    if {![llength $groups]} {
      continue
    }
    if {[dict exists $fields flat]} {
      set flat [lindex $groups [dict get $fields flat]]
      set word [expr {[dict get $fields words] - 1 - $flat / 8}]
      set lane [expr {$word % 4}]
      set bit [expr {$flat % 8}]
    } elseif {[dict exists $fields index]} {
      set index [lindex $groups [dict get $fields index]]
      set lane [expr {$index / [dict get $fields width]}]
      set bit [expr {$index % [dict get $fields width]}]
    } else {
      set lane [lindex $groups [dict get $fields lane]]
      set bit [lindex $groups [dict get $fields bit]]
    }
    if {[dict exists $fields offset]} {
      incr bit [dict get $fields offset]
    }
    set column [expr {[dict exists $fields column] ? [dict get $fields column] : "lane$lane"}]
    return [list $band $column $bit]
  }
  return {}
}

# SLICE SITES
# A slice is as many rows tall as its flops need at its band's slice density. Its flops are spread evenly over
# its rows, so the logic of the same bit can sit between them. The database calls a fixed cell FIRM, and DEF writes
# it as FIXED. Repair would otherwise size a fixed flop up in place and overlap its neighbour, so the slice flops
# are also kept from being touched.
proc plan_slices {band_boxes densities sites_file} {
  set block [ord::get_db_block]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set column_width [expr {([$core xMax] - [$core xMin]) / [llength $::slice_columns] / $site_width * $site_width}]

  set slices [dict create]
  foreach inst [$block getInsts] {
    set key [slice_of [plain_name $inst]]
    if {[llength $key]} {
      dict lappend slices $key $inst
    }
  }

  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lassign [$inst getLocation] x y
      dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
  }

  set sites [open $sites_file w]
  puts $sites "# instance\tband\tcolumn\tbit\tx_um\ty_um"
  set placed 0
  dict for {band box} $band_boxes {
    set density [dict get $densities $band]
    set band_y [ord::microns_to_dbu [lindex $box 1]]
    set band_top [ord::microns_to_dbu [lindex $box 3]]
    set column_index 0
    foreach column $::slice_columns {
      set column_x [expr {[$core xMin] + $column_index * $column_width}]
      incr column_index
      set y $band_y
      for {set bit 0} {[dict exists $slices [list $band $column $bit]]} {incr bit} {
        set flops [sort_by_name [dict get $slices [list $band $column $bit]]]
        set flop_width [[[lindex $flops 0] getMaster] getWidth]
        set area [expr {[llength $flops] * $flop_width}]
        set rows [expr {int(ceil($area / ($column_width * $density)))}]
        set per_row [expr {int(ceil([llength $flops] / double($rows)))}]
        set pitch [expr {$column_width / $per_row}]
        if {$y + $rows * $row_height > $band_top} {
          error "slices of $column overflow band $band at bit $bit"
        }
        set index 0
        foreach flop $flops {
          set row [expr {$index / $per_row}]
          set slot [expr {$index % $per_row}]
          set x [expr {$column_x + ($slot * $pitch + ($pitch - $flop_width) / 2) / $site_width * $site_width}]
          set row_y [expr {$y + $row * $row_height}]
          set width [[$flop getMaster] getWidth]
          set x [free_site $taken $row_y $x $width $site_width]
          dict lappend taken $row_y [list $x [expr {$x + $width}]]
          $flop setOrient [row_orient $row_y]
          $flop setLocation $x $row_y
          $flop setPlacementStatus FIRM
          $flop setDoNotTouch 1
          puts $sites [format "%s\t%s\t%s\t%d\t%.3f\t%.3f" [plain_name $flop] $band $column $bit \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
          incr index
          incr placed
        }
        set y [expr {$y + $rows * $row_height}]
      }
    }
  }
  close $sites
  puts "slices: $placed flops fixed at their sites"
  return $placed
}

proc sort_by_name {insts} {
  return [lmap entry [lsort -dictionary -index 0 [lmap inst $insts {list [plain_name $inst] $inst}]] {lindex $entry 1}]
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at y [ord::dbu_to_microns $y]"
}

# Taps, endcaps and flops already placed keep their sites; a flop that would overlap one moves east past it.
proc free_site {taken y x width step} {
  if {![dict exists $taken $y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $taken $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$right + ($step - ($right - $x) % $step) % $step}]
        set moved 1
      }
    }
  }
  return $x
}
