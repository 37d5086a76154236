# ECO ON THE ROUTED DATABASE
# Repair reads, at each corner, the routed stage's parasitics as sign-off extracts them. Only the nets of cells
# that were added, resized or moved are routed again, and those are then judged on the router's own extraction.
proc eco_read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_extract {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [result_path ${stage}_router.spef]
  eco_read_parasitics [result_path ${stage}_router.spef]
}

# {instance {master x y orientation}} of every placed cell
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}

# Rows of kind, instance, old master, new master, old and new location, and the instances whose nets change
proc eco_changes {before after} {
  set rows {}
  dict for {name cell} $after {
    lassign $cell master x y
    if {![dict exists $before $name]} {
      lappend rows [list added $name - $master - "[ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"]
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    if {$old_master ne $master} {
      lappend rows [list resized $name $old_master $master "[ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y]" \
        "[ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"]
    } elseif {$old_x != $x || $old_y != $y} {
      lappend rows [list moved $name $master $master "[ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y]" \
        "[ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"]
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend rows [list removed $name [lindex $cell 0] - - -]
    }
  }
  return $rows
}

proc eco_write_changes {file rows} {
  set out [open $file w]
  puts $out "change\tinstance\tmaster_before\tmaster_after\tlocation_before_um\tlocation_after_um"
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
}

# Cells that were not touched are locked while the new ones are legalized, so that only new and resized cells move.
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before [$inst getName]] master
      if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The wires of every net on a changed cell are removed, so that the router connects them again from new guides.
proc eco_unroute {rows} {
  set block [ord::get_db_block]
  set nets {}
  foreach row $rows {
    set inst [$block findInst [lindex $row 1]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Slew and capacitance misses against the Liberty limits. The router's own design repair also rebuffers long wires
# and block inputs that meet every limit, which on a routed top rebuilt 2,500 nets, so it runs only on a real miss.
proc eco_electrical_violations {stage} {
  set file [result_path ${stage}_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set input [open $file]
  set count [regexp -all {VIOLATED} [read $input]]
  close $input
  return $count
}

proc eco_report {file label} {
  set out [open $file a]
  puts $out "\n$label"
  close $out
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 1 -digits 1 >> $file
  }
  report_tns -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
}
