# RESULT FILE
# Each session keeps its figures in the dict result and its faults under faults. The callers set result, out_dir
# and label.
proc save_result {} {
  global result out_dir
  set file [open [file join $out_dir result.tcl] w]
  puts $file [list set result $result]
  close $file
}

proc fail {text} {
  global result label
  puts "$label: $text"
  dict lappend result faults $text
  save_result
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
}

# ANNOTATION
# The timer also lists drivers whose net has no load, such as the unused output of an adder cell, and those are
# not counted.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1}]
}

proc check_annotation {} {
  global result out_dir label
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set file [open [file join $out_dir annotation.rpt] w]
  puts $file $annotation
  close $file

  set unannotated 0
  set partial 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq "none" && [loaded $driver]} {
        incr unannotated
      } elseif {$section eq "partial"} {
        incr partial
      }
    }
  }
  if {$section eq ""} {
    fail "no annotation count in the report, see [file join $out_dir annotation.rpt]"
  }
  dict set result unannotated $unannotated
  dict set result partial $partial
  puts "$label: $unannotated unannotated and $partial partly annotated drivers"
  if {$unannotated > 0 || $partial > 0} {
    dict lappend result faults "$unannotated unannotated and $partial partly annotated drivers"
  }
}

# SLACK
proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {slack} {
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

proc slack_by_clock {} {
  global result
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach side {max min} check {setup hold} {
      dict set result clock $clock $check [figure [worst_slack $side -path_group $clock]]
    }
  }
  foreach side {max min} check {setup hold} {
    dict set result worst $check [figure [worst_slack $side]]
  }
}

# REFERENCE PINS
# The SDC helper keeps the pin that at_mean_arrival picked for each clock. Its clock arrival is recorded here,
# early and late, because input and output budgets count from it.
proc reference_pins {} {
  global result
  if {![array exists ::clock_arrival::chosen]} {
    return
  }
  foreach key [array names ::clock_arrival::chosen] {
    if {![regexp {^([^,]+),(.+)$} $key -> clock name]} {
      fail "can't read the reference pin entry $key"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "reference pin $name of $clock not found"
    }
    dict set result reference $clock pin $name
    dict set result reference $clock early [figure [sta::pin_property $pin arrival_min_rise]]
    dict set result reference $clock late [figure [sta::pin_property $pin arrival_max_rise]]
  }
}

# PATH CLASSES
# Each endpoint's worst path is sorted by where it starts and ends. A filter on the start points would cost a
# search of the whole design for each class. Where a class also has a better path to the same endpoint, only the
# worse one is seen, so a class figure can read high but never low. Two sessions can so miss a class's worst path
# at different endpoints: the timing correlation therefore times each session's worst path of a class in the
# other session too.
set classes {top_to_tile tile_to_top exchange inside_tiles top}

proc level {pin} {
  return [expr {[regexp {^(u_tile_g\d+_w\d+)/} [get_full_name $pin] -> tile] ? $tile : "top"}]
}

proc path_class {from to} {
  if {$from eq "top"} {
    return [expr {$to eq "top" ? "top" : "top_to_tile"}]
  }
  if {$to eq "top"} {
    return tile_to_top
  }
  return [expr {$from eq $to ? "inside_tiles" : "exchange"}]
}

# The tile pins that a data path crosses. With the tiles as macros these are points of the path. Flat, the points
# are cell pins only, and a net arc from one level to another crosses the tile's port: the net of the cell pin inside
# the tile bears the port's name, since a port is a net of its module. A crossing that can't be named is returned as
# a fault, which only the timing correlation needs. A path found by an earlier search is gone once the next one
# starts, so its pins are read at once.
proc tile_pins {path} {
  set pins {}
  set fault ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[regexp {^u_tile_g\d+_w\d+/[^/]+$} $name]} {
      if {[lindex $pins end] ne $name} {
        lappend pins $name
      }
      set previous ""
      continue
    }
    if {$previous ne "" && [level $previous] ne [level $pin]} {
      foreach side [list $previous $pin] {
        if {[level $side] eq "top"} {
          continue
        }
        set port [get_full_name [get_nets -of_objects $side]]
        set hier [get_pins -quiet $port]
        if {[llength $hier] != 1 || ![get_property $hier is_hierarchical]} {
          set fault "the path crosses a tile edge at [get_full_name $side], whose net $port is no tile pin"
        } elseif {[lindex $pins end] ne $port} {
          lappend pins $port
        }
      }
    }
    set previous $pin
  }
  return [list $pins $fault]
}

# A path point by name: a port, or else a pin.
proc object {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] != 1} {
    fail "the path point $name is not in the netlist"
  }
  return $object
}

# The start of a path as a -from object: a port, or the cell of a pin, so that a register's start is found from
# whichever of its pins the timer names.
proc start_object {name} {
  set object [object $name]
  return [expr {[get_ports -quiet $name] ne "" ? $object : [get_cells -of_objects $object]}]
}

proc sort_classes {} {
  global result out_dir classes
  foreach side {max min} check {setup hold} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set to [level $end]
      set class [path_class [level $start] $to]
      if {$class eq "inside_tiles"} {
        if {![dict exists $result tile $to $check] || $slack < [dict get $result tile $to $check]} {
          dict set result tile $to $check $slack
        }
      }
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end {*}[tile_pins $path]]
      }
    }
    foreach class $classes {
      if {![dict exists $worst $class]} {
        dict set result class $class $check none
        continue
      }
      lassign [dict get $worst $class] slack start end through fault
      dict set result class $class $check [figure $slack]
      dict set result class $class ${check}_path [list [get_full_name $start] [get_full_name $end]]
      dict set result class $class ${check}_through $through
      if {$fault ne ""} {
        dict set result class $class ${check}_through_fault $fault
      }
      report_checks -path_delay $side -from $start -to $end \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir ${class}_$check.rpt]
    }
  }
  if {[dict exists $result tile]} {
    dict for {tile checks} [dict get $result tile] {
      dict for {check slack} $checks {
        dict set result tile $tile $check [figure $slack]
      }
    }
  }
}
