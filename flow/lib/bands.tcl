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
