# LIBRARIES
# The kit's libraries put timing groups on output pins, which the timer reports once for every cell, so that
# message is held back while they load and given back before the view is read.
suppress_msg 1212
foreach lib $::env(SMOKE_KIT_LIBS) {
  read_liberty $lib
}
unsuppress_msg 1212
read_liberty $::env(SMOKE_VIEW)

# NETLIST
read_verilog $::env(SMOKE_NETLIST)
link_design $::env(SMOKE_TOP)

# INSTANCES
set cell $::env(SMOKE_CELL)
set instances [get_cells -hierarchical -filter "ref_name == $cell" *]
puts "smoke instances [llength $instances]"
foreach instance $instances {
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin net] eq "NULL"} {
      puts "smoke unconnected [get_full_name $pin]"
    }
  }
}

# ARCS
# Each pin is listed with the roles of the arcs that join it to a clock pin of the model.
set lib_cells [get_lib_cells -quiet */$cell]
puts "smoke lib_cells [llength $lib_cells]"
set lib_cell [lindex $lib_cells 0]

set clock_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  if {[get_property $pin is_clock]} {
    dict set clock_pins [get_name $pin] 1
  }
}

set roles {}
foreach arc [concat {*}[get_timing_edges -of_objects $lib_cell]] {
  set from [$arc from]
  set to [$arc to]
  if {$from eq "NULL" || $to eq "NULL"} continue
  set role [string map {" " _} [$arc role]]
  if {[dict exists $clock_pins [$from name]]} {
    dict lappend roles [$to name] $role
  }
  if {[dict exists $clock_pins [$to name]]} {
    dict lappend roles [$from name] $role
  }
}

foreach pin [get_lib_pins -of_objects $lib_cell] {
  if {[$pin is_bus]} continue
  set name [get_name $pin]
  set kind [expr {[dict exists $clock_pins $name] ? "clock" : "data"}]
  set pin_roles [expr {[dict exists $roles $name] ? [lsort -unique [dict get $roles $name]] : {}}]
  puts "smoke pin $name [get_property $pin direction] $kind [join $pin_roles ,]"
}
puts "smoke done"
