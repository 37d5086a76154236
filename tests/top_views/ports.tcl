source [file join [file dirname [info script]] .. flat_timing common.tcl]

# PORT CLASSES
# One class for each bus or single port of the functional SDC, with the clock of its budget. scan_en is held at 0
# by case analysis and cfg_out_data[15] is tied low, so neither has a path, in the top or in the view. The scan
# chains are split by the clock that times each bit, so the classes follow the number of chains.
set port_classes {
  adc_sample     input  rx_clk  {adc_sample[*]}
  tx_symbol      input  rx_clk  {tx_symbol[*]}
  cfg_in_data    input  rx_clk  {cfg_in_data[*]}
  cfg_in_valid   input  rx_clk  {cfg_in_valid}
  cfg_out_ready  input  rx_clk  {cfg_out_ready}
  rx_rst_n       input  rx_clk  {rx_rst_n}
  pt_in_data     input  fab_clk {pt_in_data[*]}
  fab_rst_n      input  fab_clk {fab_rst_n}
  scan_in        input  by_clock {scan_in[*]}
  dec_data       output rx_clk  {dec_data[*]}
  dec_valid      output rx_clk  {dec_valid[*]}
  cfg_in_ready   output rx_clk  {cfg_in_ready}
  cfg_out_data   output rx_clk  {cfg_out_data[*]}
  cfg_out_valid  output rx_clk  {cfg_out_valid}
  pt_out_data    output fab_clk {pt_out_data[*]}
  scan_out       output by_clock {scan_out[*]}
}
set unused_ports {scan_en cfg_out_data[15]}

# An unconstrained transition reads as a slack of about 1e30 in the timer.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# PORT FIGURES
# Every figure counts from the clock edge at the block's clock port, which has no source latency, so the two
# sessions read the same quantity whatever reference pin the budgets took. An input's setup requirement is the
# capture edge less the latest arrival at the port that still meets setup, and its hold requirement is the earliest
# arrival that still meets hold. An output's clock-to-output is its latest and earliest arrival at the port.
proc input_figures {pin period} {
  set figures {}
  foreach side {max min} check {setup hold} {
    set worst ""
    foreach edge {rise fall} {
      set arrival [sta::pin_property $pin arrival_${side}_$edge]
      set slack [sta::pin_property $pin slack_${side}_$edge]
      if {![finite $arrival] || ![finite $slack]} {
        continue
      }
      set value [expr {$side eq "max" ? $period - ($arrival + $slack) : $arrival - $slack}]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst ne ""} {
      dict set figures $check $worst
    }
  }
  return $figures
}

proc output_figures {pin} {
  set figures {}
  foreach side {max min} check {setup hold} {
    set worst ""
    foreach edge {rise fall} {
      set arrival [sta::pin_property $pin arrival_${side}_$edge]
      set slack [sta::pin_property $pin slack_${side}_$edge]
      if {![finite $arrival] || ![finite $slack]} {
        continue
      }
      if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
        set worst $arrival
      }
    }
    if {$worst ne ""} {
      dict set figures $check $worst
    }
  }
  return $figures
}

# The worse of two figures of a check: the larger, but for the earliest clock-to-output.
proc worse {direction check first second} {
  if {$first eq ""} {
    return $second
  }
  if {$direction eq "output" && $check eq "hold"} {
    return [expr {min($first, $second)}]
  }
  return [expr {max($first, $second)}]
}

# CLASSES BY CLOCK
# A bit that no path times has no clock, and stays out of every class.
proc expand_classes {} {
  global result port_classes unused_ports
  set expanded {}
  foreach {class direction clock patterns} $port_classes {
    if {$clock ne "by_clock"} {
      lappend expanded $class $direction $clock $patterns
      continue
    }
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
    set groups [dict create]
    foreach port [get_ports -quiet $patterns] {
      set name [get_full_name $port]
      if {$name in $unused_ports} {
        continue
      }
      set path [lindex [find_timing_paths -path_delay max $where $port] 0]
      set found [expr {$path eq "" ? "" : [get_property $path $end]}]
      if {$found eq ""} {
        dict lappend result faults "$name of class $class has no clocked path"
        continue
      }
      dict lappend groups [get_name $found] $name
    }
    if {![dict size $groups]} {
      dict lappend result faults "no port matches class $class"
    }
    dict for {found names} $groups {
      lappend expanded ${class}_$found $direction $found $names
    }
  }
  return $expanded
}

proc port_timing {} {
  global result unused_ports
  set seen {}
  foreach {class direction clock patterns} [expand_classes] {
    set ports {}
    foreach port [get_ports -quiet $patterns] {
      if {[get_full_name $port] ni $unused_ports} {
        lappend ports $port
      }
    }
    if {![llength $ports]} {
      dict lappend result faults "no port matches class $class"
      continue
    }
    set period [get_property [get_clocks $clock] period]
    dict set result class $class [dict create direction $direction clock $clock bits [llength $ports]]
    foreach port $ports {
      set name [get_full_name $port]
      if {[dict exists $seen $name]} {
        dict lappend result faults "$name is in classes [dict get $seen $name] and $class"
      }
      dict set seen $name $class
      if {[get_property $port direction] ne $direction} {
        dict lappend result faults "$name is not an $direction"
        continue
      }
      set pin [sta::get_port_pin $port]
      set figures [expr {$direction eq "input" ? [input_figures $pin $period] : [output_figures $pin]}]
      dict set result port $name [dict merge [dict create class $class] $figures]
      dict for {check value} $figures {
        set key [list class $class $check]
        set before [expr {[dict exists $result {*}$key] ? [dict get $result {*}$key] : ""}]
        set after [worse $direction $check $before $value]
        if {$after ne $before} {
          dict set result {*}$key $after
          dict set result class $class ${check}_port $name
        }
      }
    }
    foreach check {setup hold} {
      if {![dict exists $result class $class $check]} {
        dict lappend result faults "$class has no $check path"
        continue
      }
      dict set result class $class $check [format %.2f [dict get $result class $class $check]]
      worst_path $class $direction $clock $check [dict get $result class $class ${check}_port]
    }
  }

  # PORTS OUTSIDE THE CLASSES
  # The timer gives a port held by case analysis a finite slack, so an unused port is judged by its paths.
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output} || $name in {rx_clk fab_clk} || [dict exists $seen $name]} {
      continue
    }
    if {$name ni $unused_ports} {
      dict lappend result faults "$name is in no port class"
      continue
    }
    set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay min_max -unconstrained $where $port]
    dict set result unused $name [expr {[llength $paths] ? "timed" : "none"}]
  }
  foreach name $unused_ports {
    if {![dict exists $result unused $name]} {
      dict lappend result faults "unused port $name not found"
    }
  }
}

# WORST PATH OF A CLASS
# The worst port's path is reported in full, and its clocks must be the class's.
proc worst_path {class direction clock check name} {
  global result out_dir
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $side $where [get_ports $name]]
  if {![llength $paths]} {
    dict lappend result faults "no $check path $where $name"
    return
  }
  set path [lindex $paths 0]
  foreach end {startpoint endpoint} {
    set found [get_property $path ${end}_clock]
    if {$found ne "" && [get_name $found] ne $clock} {
      dict lappend result faults "$class $check path $where $name is clocked by [get_name $found], not $clock"
    }
  }
  dict set result class $class ${check}_path [list [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $side $where [get_ports $name] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > [file join $out_dir ${class}_$check.rpt]
}

# THROUGH PATHS
# Every path from a data input to an output, constrained or not.
proc through_paths {} {
  global result out_dir
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -unconstrained -from [all_inputs -no_clocks] -to [all_outputs] \
      -group_path_count 1000 -endpoint_path_count 1]
    dict set result through $check [llength $paths]
    if {[llength $paths]} {
      report_checks -path_delay $side -unconstrained -from [all_inputs -no_clocks] -to [all_outputs] \
        -format full_clock_expanded -digits 2 > [file join $out_dir through_$check.rpt]
    }
  }
}

proc print_classes {} {
  global result label
  dict for {class entry} [dict get $result class] {
    set figures [lmap check {setup hold} {expr {[dict exists $entry $check] ? [dict get $entry $check] : "none"}}]
    puts [format "%s: %-14s %-6s %3d bits, setup %9s ps, hold %9s ps" $label $class [dict get $entry direction] \
      [dict get $entry bits] {*}$figures]
  }
  puts "$label: through paths, [dict get $result through setup] setup and [dict get $result through hold] hold"
}
