# PLACEMENT BANDS
# A band is a placement region that holds the cells of its units. The placer keeps every other cell out of a
# region, so new buffers and clock cells are taken into the band in which they were put before each legalization.
proc create_band {name box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  odb::dbGroup_create $region $name
  return $region
}

proc band_box {region} {
  return [lindex [$region getBoundaries] 0]
}

proc add_to_band {region pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] eq "NULL" && [string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  return $count
}

proc adopt_band_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set box [band_box $region]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "bands: $adopted new cells taken into their bands"
}

# CLOCK TREES
# With the bands in place the tree builder keeps each of its buffers in a band of the registers below it, or out
# of every band where one of those registers is in none. A buffer whose place lies between two bands is taken
# across to one of them and its branch runs there and back over the tiles, or a leaf stands outside the band of
# its registers. The bands are therefore lifted while the tree is built and put back with their members after
# it, and the new cells join the band that holds them.
proc lift_bands {} {
  set block [ord::get_db_block]
  set bands {}
  foreach region [$block getRegions] {
    set box [band_box $region]
    lappend bands [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$region getRegionInsts]]
    set group [$block findGroup [$region getName]]
    if {$group ne "NULL"} {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  return $bands
}

proc restore_bands {bands} {
  set block [ord::get_db_block]
  foreach band $bands {
    lassign $band name box members
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    odb::dbGroup_create $region $name
    foreach inst $members {
      $region addInst $inst
    }
  }
  adopt_band_cells
}

# The tree builder hangs a few lone registers on leaves up to 21 um away, where the wire delays them. Such a
# leaf is taken to the centre of the register clock pins that it drives, if that centre lies in its
# band. Clock gates are not counted, because their drivers stand nearer the root on purpose. The limit is kept
# under the leaf check's 10 um, because legalization still moves the cell.
proc centre_far_leaves {limit} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "CLOCK" ||
          [string match ICG* [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$sink getBBox] getCenter] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      continue
    }
    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {hypot($x - $centre_x, $y - $centre_y) <= $limit} {
      continue
    }
    set region [$inst getRegion]
    if {$region ne "NULL"} {
      set band [band_box $region]
      if {$centre_x < [$band xMin] || $centre_x >= [$band xMax] || $centre_y < [$band yMin] ||
          $centre_y >= [$band yMax]} {
        continue
      }
    }
    # A leaf outside every band joins the band that holds its new place, or legalizing takes it out again.
    if {$region eq "NULL"} {
      foreach band_region [$block getRegions] {
        set band [band_box $band_region]
        if {$centre_x >= [$band xMin] && $centre_x < [$band xMax] && $centre_y >= [$band yMin] &&
            $centre_y < [$band yMax]} {
          $band_region addInst $inst
          break
        }
      }
    }
    $inst setLocation [expr {$centre_x - [$box dx] / 2}] [expr {$centre_y - [$box dy] / 2}]
    incr moved
  }
  puts "leaves: $moved taken to the centre of their sinks"
}

# The band whose box holds the whole of a cell's box, or NULL.
proc band_holding {inst} {
  set cell [$inst getBBox]
  foreach region [[ord::get_db_block] getRegions] {
    set box [band_box $region]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] &&
        [$cell yMax] <= [$box yMax]} {
      return $region
    }
  }
  return NULL
}

# BAND CONTENTS
# A band takes its registers, found by name, and the logic that feeds only them: the fan-in cone of their data
# pins, back to other registers or ports. Logic that also feeds registers of another band stays free.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc registers_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[regexp -- $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc feeding_cone {registers} {
  set cone [dict create]
  set pending {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [dict exists $cone $inst]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $cone]
}

# Each cell goes to the one band whose registers it feeds; cells that feed several stay free.
proc band_contents {patterns_by_band} {
  set owner [dict create]
  set contents [dict create]
  dict for {band patterns} $patterns_by_band {
    set registers [registers_matching $patterns]
    dict set contents $band $registers
    foreach inst [feeding_cone $registers] {
      if {[dict exists $owner $inst] && [dict get $owner $inst] ne $band} {
        dict set owner $inst ""
      } elseif {![dict exists $owner $inst]} {
        dict set owner $inst $band
      }
    }
  }
  dict for {inst band} $owner {
    if {$band ne ""} {
      dict lappend contents $band $inst
    }
  }
  return $contents
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double([ord::microns_to_dbu 1]) ** 2}]
}
