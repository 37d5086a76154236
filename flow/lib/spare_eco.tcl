# METAL-ONLY ECO FROM SPARE CELLS
# A fix is made of the spare groups' gates (flow/lib/spares.tcl) on the routed base database. No cell is added,
# removed, resized or moved. Every net that gains or loses a pin loses its wires and is routed again by
# flow/lib/eco_route_held.tcl with every other wire held.

proc eco_fail {message} {
  error "spare eco: $message"
}

proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the base database"
  }
  return $inst
}

# A register by its RTL name, which synthesis extends with a suffix after a dollar sign. The database keeps a
# bus bit's brackets escaped.
proc eco_register {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[llength $found] instances are register $name, not one"
  }
  return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

# The driver of a net, as {instance master-name}, or a failure if a port or nothing drives it
proc eco_driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    eco_fail "[$net getName] has no driving cell"
  }
  set inst [$iterm getInst]
  return [list $inst [[$inst getMaster] getName]]
}

# The net driven by a gate of the given master pattern whose inputs are exactly the given nets, in any order
proc eco_gate_of {master_pattern inputs} {
  set wanted [lsort [lmap net $inputs {$net getName}]]
  set found {}
  foreach iterm [[lindex $inputs 0] getITerms] {
    set inst [$iterm getInst]
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set names {}
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      } else {
        lappend names [[$pin getNet] getName]
      }
    }
    if {[lsort $names] eq $wanted && $output ne "NULL"} {
      lappend found $output
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[llength $found] gates $master_pattern of [join $wanted {, }], not one"
  }
  return [lindex $found 0]
}

# SPARE GATES
set ::eco_changed_nets {}
set ::eco_used_spares {}

proc eco_touch {net} {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_changed_nets [$net getName] $net
  }
}

# The first spare of a group with the given cell, whose inputs are all on the group's TIELO and whose output is
# open. Spares are taken in index order, so the same script always takes the same cells.
proc eco_free_spare {group cell} {
  set block [ord::get_db_block]
  set tie_net [eco_pin_net [eco_instance ${group}_tie] L]
  for {set index 0} {1} {incr index} {
    set inst [$block findInst ${group}_$index]
    if {$inst eq "NULL"} {
      eco_fail "$group has no free $cell"
    }
    if {![string match ${cell}_ASAP7_* [[$inst getMaster] getName]] || [dict exists $::eco_used_spares [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] ? $net ne "NULL" : $net ne $tie_net} {
        set free 0
      }
    }
    if {$free} {
      return $inst
    }
  }
}

# Connects a free spare of the group: its inputs leave the TIELO for the given nets, and its output drives a new
# net, which is returned.
proc eco_spare {group cell connections output use} {
  set block [ord::get_db_block]
  set inst [eco_free_spare $group $cell]
  set tie_net [eco_pin_net [eco_instance ${group}_tie] L]
  eco_touch $tie_net

  # Spares and their tie nets are dont_touch, so that no repair takes them. The mark is lifted for the edit and
  # put back.
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $tie_net} {
      eco_fail "[$inst getName]/$pin is no tied input"
    }
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $tie_net} {
      eco_fail "[$inst getName]/[[$iterm getMTerm] getName] is left on the TIELO"
    }
  }
  if {[$block findNet $output] ne "NULL"} {
    eco_fail "net $output exists already"
  }
  set net [odb::dbNet_create $block $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  eco_touch $net
  $inst setDoNotTouch 1
  $tie_net setDoNotTouch 1
  dict set ::eco_used_spares [$inst getName] [list [[$inst getMaster] getName] $connections $output $use]
  return $net
}

# Moves one input pin from its net to another.
proc eco_move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# RESULTS
# The used spares with their nets, the changed nets for the router, and the list of every cell that changed, which
# must stay empty.
proc eco_write_results {before} {
  set out [open [result_path eco_spares.tsv] w]
  puts $out "instance\tmaster\tconnections\toutput\tuse"
  dict for {name entry} $::eco_used_spares {
    lassign $entry master connections output use
    set pins [lmap {pin net} $connections {string cat $pin = [$net getName]}]
    puts $out [join [list $name $master [join $pins " "] $output $use] \t]
  }
  close $out

  dict for {name net} $::eco_changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set out [open [result_path eco_nets.txt] w]
  puts $out [join [lsort [dict keys $::eco_changed_nets]] \n]
  close $out

  set changes [eco_changes $before [eco_snapshot]]
  eco_write_changes [result_path eco_changes.tsv] $changes
  if {[llength $changes] > 0} {
    eco_fail "[llength $changes] cells added, removed, resized or moved"
  }
  puts "spare eco: [dict size $::eco_used_spares] spares used, [dict size $::eco_changed_nets] nets to route, no cell changed"
}
